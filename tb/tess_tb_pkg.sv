// ============================================================================
// tess_tb_pkg.sv
// Case vectors and failure reporting for the testbench
// ============================================================================

`timescale 1ns / 1ps

package tess_tb_pkg;

  // Capacity
  localparam int MAX_PATCHES  = 4096;
  localparam int MAX_RECORDS  = 1 << 19;
  localparam int MAX_SEQUENCE = 16384;
  localparam int MAX_REPORTED = 4;

  // Registers
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONTROL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_PATCHES   = 12'h010;
  localparam logic [11:0] ADDR_CULLED    = 12'h014;
  localparam logic [11:0] ADDR_POINTS    = 12'h018;
  localparam logic [11:0] ADDR_TRIANGLES = 12'h01C;
  localparam logic [11:0] ADDR_BEATS     = 12'h020;
  localparam logic [11:0] ADDR_STALLS    = 12'h024;
  localparam logic [11:0] ADDR_SCRATCH   = 12'h028;
  localparam logic [31:0] ID_VALUE       = 32'h5445_0100;
  localparam int          NUM_COUNTERS   = 6;

  // Case data
  logic [127:0] patch_words [MAX_PATCHES];
  logic [63:0]  record_words [MAX_RECORDS];
  int           record_first [MAX_PATCHES];
  int           record_count [MAX_PATCHES];
  int           num_patches;

  // Failures, counted by the check that names them before its colon
  int      errors;
  int      check_failures [string];
  realtime check_first_ns [string];

  function automatic string check_of(string message);
    for (int i = 0; i < message.len(); i++)
      if (message[i] == ":")
        return message.substr(0, i - 1);
    return message;
  endfunction

  function automatic void fail(string message);
    string check;
    check = check_of(message);
    errors++;
    if (!check_failures.exists(check)) begin
      check_failures[check] = 0;
      check_first_ns[check] = $realtime;
    end
    check_failures[check]++;
    if (check_failures[check] <= MAX_REPORTED)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void report_failures();
    foreach (check_failures[check])
      $display("Failures of %s: %0d, first at %0.3f ns", check, check_failures[check],
               check_first_ns[check]);
  endfunction

  function automatic logic [11:0] counter_address(int counter);
    return ADDR_PATCHES + 12'(4 * counter);
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      0:       return "PATCHES";
      1:       return "CULLED";
      2:       return "POINTS";
      3:       return "TRIANGLES";
      4:       return "BEATS";
      default: return "STALLS";
    endcase
  endfunction

  // Cull rule from the patch word alone
  function automatic bit is_culled(logic [127:0] word);
    bit culled;
    culled = word[15:0] == 0 || word[31:16] == 0 || word[47:32] == 0;
    if (!word[96] && word[63:48] == 0)
      culled = 1;
    return culled;
  endfunction

  // Segment count of one factor after clamping
  function automatic int segments(logic [15:0] factor, logic spacing, bit inner);
    int clamped;
    int count;
    clamped = int'(factor);
    if (clamped < (spacing ? 512 : 256))
      clamped = spacing ? 512 : 256;
    if (clamped > 16384)
      clamped = 16384;
    count = spacing ? ((clamped + 511) >> 9) << 1 : (clamped + 255) >> 8;
    if (inner)
      count += count & 1;
    return count;
  endfunction

  // Point count from the ring sizes, without the model
  function automatic int spec_point_count(logic [127:0] word);
    int edges [4];
    int count_u;
    int count_v;
    int across_u;
    int across_v;
    int points;
    for (int edge_index = 0; edge_index < 4; edge_index++)
      edges[edge_index] = segments(word[16 * edge_index +: 16], word[97], 0);
    count_u = segments(word[79:64], word[97], 1);
    count_v = segments(word[95:80], word[97], 1);

    if (word[96]) begin
      points = edges[0] + edges[1] + edges[2];
      for (int ring = 1; ring <= count_u / 2; ring++)
        points += count_u - 2 * ring > 0 ? 3 * (count_u - 2 * ring) : 1;
      return points;
    end

    points = edges[0] + edges[1] + edges[2] + edges[3];
    for (int ring = 1; ring <= (count_u < count_v ? count_u : count_v) / 2; ring++) begin
      across_u = count_u - 2 * ring;
      across_v = count_v - 2 * ring;
      if (across_u > 0 && across_v > 0)
        points += 2 * across_u + 2 * across_v;
      else
        points += across_u + across_v + 1;
    end
    return points;
  endfunction

  function automatic logic [63:0] expected_record(int patch, int offset, int tag);
    logic [63:0] word;
    word = record_words[record_first[patch] + offset];
    word[61:58] = 4'(tag);
    return word;
  endfunction

  function automatic bit has_culled();
    for (int patch = 0; patch < num_patches; patch++)
      if (record_count[patch] == 0)
        return 1;
    return 0;
  endfunction

  function automatic int total_records();
    int total;
    total = 0;
    for (int patch = 0; patch < num_patches; patch++)
      total += record_count[patch];
    return total;
  endfunction

  // Case loading
  function automatic void load_case(string folder, string name);
    string       patch_file;
    string       record_file;
    int          position;
    logic [63:0] header;
    logic [63:0] word;

    patch_file  = {folder, "/", name, ".patches.hex"};
    record_file = {folder, "/", name, ".records.hex"};
    foreach (patch_words[i])
      patch_words[i] = '1;
    foreach (record_words[i])
      record_words[i] = '0;
    $readmemh(patch_file, patch_words);
    $readmemh(record_file, record_words);

    // Headers, one a patch, in file order
    num_patches = 0;
    position = 0;
    while (position < MAX_RECORDS && record_words[position] != 0) begin
      header = record_words[position];
      if (header[63:62] != 2'b11 || int'(header[47:32]) != num_patches) begin
        fail($sformatf("vectors: %s line %0d: expected the header of patch %0d, read %016h",
                       record_file, position + 1, num_patches, header));
        return;
      end
      if (num_patches >= MAX_PATCHES) begin
        fail($sformatf("vectors: %s: more than %0d patches", record_file, MAX_PATCHES));
        return;
      end
      record_first[num_patches] = position + 1;
      record_count[num_patches] = int'(header[15:0]);
      for (int offset = 0; offset < record_count[num_patches]; offset++) begin
        word = record_words[position + 1 + offset];
        if (word[63:62] != 2'b01 && word[63:62] != 2'b10 || word[61:58] != 0) begin
          fail($sformatf("vectors: %s line %0d: not a record of patch %0d: %016h",
                         record_file, position + 2 + offset, num_patches, word));
          return;
        end
      end
      position += record_count[num_patches] + 1;
      num_patches++;
    end

    // Vectors against the word count and the cull rule
    if (num_patches == 0)
      fail($sformatf("vectors: %s: no patch read", record_file));
    else if (position >= MAX_RECORDS)
      fail($sformatf("vectors: %s: longer than %0d records", record_file, MAX_RECORDS));
    else if (patch_words[num_patches - 1] == '1)
      fail($sformatf("vectors: %s: fewer than %0d patch words", patch_file, num_patches));
    else if (num_patches < MAX_PATCHES && patch_words[num_patches] != '1)
      fail($sformatf("vectors: %s: more than %0d patch words", patch_file, num_patches));
    for (int patch = 0; patch < num_patches; patch++)
      if (is_culled(patch_words[patch]) != (record_count[patch] == 0))
        fail($sformatf("vectors: %s: patch %0d has %0d records against the cull rule",
                       name, patch, record_count[patch]));
    $display("Case %s: %0d patches, %0d records", name, num_patches, position - num_patches);
  endfunction

endpackage
