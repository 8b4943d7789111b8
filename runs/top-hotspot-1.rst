========================================================
top-hotspot-1: units and hot squares of top-route-9
========================================================

1. Run
======

The placed and the global-routed databases of ``top-route-9`` (commit
``e3c3d98``) were attributed to the top's units and mapped in 20 um
squares. The attribution is ``flow/tess/attribute.tcl``, and the square
tables come from ``scripts/hot_squares.py``. Both ran from the working
tree on commit ``4a9a85a`` before their own commit, at four threads:

.. code-block:: text

   make top-hot-squares TOP_ATTR_DB=build/tess/db/7_place.odb
   make top-hot-squares TOP_ATTR_DB=build/tess/db/9_global_route.odb

The placed database took 27 s with a peak of 0.92 GB, and the
global-routed one 42 s with 1.06 GB. Both rank the squares by the 5,033
markers that the detailed route of ``top-route-9`` left after its second
pass (``route_drc.rpt``). The tables are ``attribute_<stage>.rpt`` and
``hot_squares_<stage>.rpt`` under ``build/tess/reports``, beside a file of
every cell with its unit, class and place.

2. Method
=========

A cell whose name starts with a unit's prefix belongs to that unit
(``u_drain``, ``g_tile[3].u_slice`` and so on). In this flat netlist these
are the registers and little else. Every other cell takes, by vote, the
unit of most of the cells it shares a signal net with. Clock nets and nets
of more than 50 pins take no part, since they would tie far-apart units.
The votes repeat until no cell changes, and a tie goes to the unit listed
first. Cells that drive a clock net, or hang on one with an open output,
are the clock tree. Buffers fed from ``scan_en`` through buffers are the
``scan_en`` tree. Hold buffers (``hold<n>``, the names that
``repair_timing -hold`` gives) vote like any other cell and are counted
apart. A cell with no unit among its neighbours stays with the top, and
cells without signal pins are taps.

The lane OR trees are found from the netlist. The logic between the
lanes' ``input_*`` registers and the registers, tiles and ports that feed
them is their input cone (11,843 cells). The cone cells fed from two
slices or more are the OR trees (4,296 cells, the "cone" column below). Each hold buffer is followed through its
buffer chain to its loads, which are scan inputs (``SI``, a tile's
``scan_in``, a ``scan_out`` port), a bank, or other data pins.

Density is the cell area over the row area of a square, taps included.
Route use is the global router's own figure per gcell and layer, saved in
the database. The router saves the nominal tracks of the gcell as its
capacity, and as its usage the routed tracks plus those that blockages and
the layer adjustments take away (half of M2, 35% of M3). A nearly empty
square of the spine therefore reads about 60% on M2.

3. Attribution
==============

The global-routed database holds 84,360 standard cells. The next table
gives each unit's share, where the specification's section 8.2 plans it,
and how many of its cells lie there.

.. table:: Units of the global-routed top (``attribute_9_global_route.rpt``)

   ============== ======= ======= ====== ============= ============ ========
   Unit           Cells   Named   Hold   Centroid um   Planned area In area
   ============== ======= ======= ====== ============= ============ ========
   distributor    3,379   309     786    (99.6,141.6)  west end     41.4%
   slice 0        5,629   1,358   308    (167.7,157.7) own notch    1.5%
   slice 1        4,905   1,358   424    (122.5,169.3) own notch    40.3%
   slice 2        10,337  1,358   538    (219.8,158.2) own notch    31.2%
   slice 3        4,961   1,358   440    (253.4,169.0) own notch    25.2%
   slice 4        5,210   1,358   289    (160.1,122.4) own notch    1.0%
   slice 5        4,724   1,358   513    (120.6,106.1) own notch    46.7%
   slice 6        5,521   1,358   529    (224.4,99.2)  own notch    65.1%
   slice 7        5,430   1,358   522    (249.4,106.2) own notch    33.3%
   arbiter        808     116     7      (191.7,136.9) pockets      2.4%
   lane 0         1,557   210     406    (310.8,165.0) east end     53.9%
   lane 1         982     210     338    (320.3,99.1)  east end     74.4%
   lane 2         845     210     300    (320.6,186.4) east end     64.9%
   lane 3         962     210     292    (310.2,99.2)  east end     52.5%
   drain          8,909   2,048   497    (328.4,141.2) east end     75.0%
   APB            2,373   410     170    (18.1,157.7)  west end     99.2%
   resets         39      27      0      (84.6,146.5)  --           --
   clock tree     3,551   0       0      (194.7,137.6) --           --
   scan_en tree   623     0       0      (221.3,138.6) --           --
   top            971     0       0      (316.4,137.8) --           --
   taps           12,644  0       0      (192.2,139.4) --           --
   ============== ======= ======= ====== ============= ============ ========

The west end is the die west of the west pocket (x below 40.3 um), and the
east end the die east of the east pocket (x above 293.3 um). The votes
settled in 13 passes, and 1,086 cells were decided on a tie. Of the top's
971 cells, 720 are the tie cells that global route puts beside each bank
input, which have no neighbour but the bank. The pockets and the scan tail
are not in this netlist.

4. Hot squares
==============

The six squares at x 200 to 240 um and y 100 to 160 um hold 1,642 of the
5,033 markers. They are listed below from the global-routed database.

.. table:: Squares at x 200 to 240 um, y 100 to 160 um (``hot_squares_9_global_route.rpt``)

   ========= ======= ===== ======= ===== ===== ===== ==================================== ==== ==== ==== ==== ==== ====
   Square um Markers Cells Density Pins  Holds Cone  Largest units by cells               M2   M3   M4   M5   M6   M7
   ========= ======= ===== ======= ===== ===== ===== ==================================== ==== ==== ==== ==== ==== ====
   200, 100  163     1,019 56.9%   3,940 45    176   slice 6 412, 2 159, 7 143            91%  84%  78%  72%  72%  59%
   220, 100  196     1,502 52.1%   5,812 19    209   slice 6 1,078, 2 195, clock tree 147 92%  80%  75%  65%  60%  44%
   200, 120  365     1,384 41.3%   6,547 4     1,031 slice 2 987, 6 183, 3 73             93%  91%  82%  74%  83%  60%
   220, 120  401     1,337 40.2%   6,721 1     1,187 slice 2 1,065, 6 139, 3 72           95%  91%  81%  76%  68%  46%
   200, 140  211     1,381 47.4%   5,670 32    432   slice 2 768, distributor 262, 0 161  92%  82%  81%  72%  84%  56%
   220, 140  306     1,421 45.0%   6,021 11    555   slice 2 1,185, 6 59, distributor 52  92%  82%  81%  76%  69%  48%
   ========= ======= ===== ======= ===== ===== ===== ==================================== ==== ==== ==== ==== ==== ====

For scale, the median of the 111 squares that are at least half rows is
506 cells, 15.8% density and 1,179 pins, with M2 at 78% and M3 at 65%.
The other four of the ten hottest squares are these:

.. code-block:: text

       Square um Markers  Cells Density   Pins Holds  Cone  Top units by cells                              M2    M3    M4    M5    M6    M7
      100,   160     147    828   44.1%   2977    63     0  slice_1 573, clock tree 205, distributor 19    82%   80%   57%   62%   55%   60%
      100,   100     137    799   43.1%   2942    68     0  slice_5 557, clock tree 171, slice_2 30        81%   78%   58%   63%   56%   54%
      160,   140     126   1501   48.0%   5482    24     0  slice_0 1042, slice_4 178, slice_7 151         93%   74%   80%   35%   88%   42%
      240,   140     123   1358   46.1%   5216    24   170  slice_3 480, distributor 230, drain 220        89%   75%   65%   47%   49%   41%

The five squares with the most markers are the five with the most pins
(5,670 to 6,721), and they are no denser than the rest of the spine. The
next seven squares by pins, all at y 100 to 160 um, have 5,283 to 5,489 pins at
48 to 58% density and 47 to 126 markers. The hot squares carry more pins
a cell (4.3 against 3.7 in the spine at x 120 to 200 um), because their
cells are largely the cone's AO22, AO32 and OR4 gates at 5.1 pins a cell.
Their M2 and M3 use (91 to 95% and 80 to 91%) is well above the median,
though not the highest on the die. Squares along the notches' outer edges
(y 40 and 220 um) reach 97 to 98% on both.

5. Statements
=============

Each statement is decided by the figure beside it, from the global-routed
database unless the placed one is named.

.. table:: Statements and the figures that decide them

   ======================================== ============ ==========================================================
   Statement                                Verdict      Figure
   ======================================== ============ ==========================================================
   (a) The lane OR trees sit in the middle  Holds        3,590 of the 4,296 cone cells fed from two slices or more
   of the spine, where the markers are.                  lie in the six squares, which hold 1,642 of the 5,033
                                                         markers. They are 45% of those squares' 8,044 cells.
   (b) The lanes and queue control sit      Does not     Between the pockets (x 124.6 to 209.0 um) lie 1 to 6
   between the two pockets, not beside      hold         cells of each lane and 2 of the drain's 8,909. East of
   their bank pairs at the east end.                     the east pocket lie 505 to 840 cells of each lane and
                                                         6,684 of the drain's.
   (c) Most hold buffers sit in the spine   Does not     4,141 of the 6,359 hold buffers end on scan inputs, but
   and are on scan paths.                   hold         only 2,547 lie in the spine, and 1,568 are both.
   (d) Slice cells in their own tile's      Counted      4,659 of the 10,864 named slice cells on the placed
   notch.                                                database, 4,698 on the global-routed one. Of all cells
                                                         voted into slices, 12,075 of 43,025 and 14,194 of
                                                         46,717.
   ======================================== ============ ==========================================================

The cone cells lie at the spine's mid-height, at x 200 to 240 um, which
is the west edge of the east pocket rather than the gap between the
pockets. By band of x, 3,720 of them lie in the east pocket and 576 between
the pockets. The two squares with the most cone cells (1,187 and 1,031)
are the two with the most markers (401 and 365). Every cone cell has the
arbiter's grant registers among its sources.

The lanes and the drain sit on their bank pairs' sides of the spine
(lanes 0 and 2 north, 1 and 3 south), but 1,708 of the lanes' 4,346 cells
and a quarter of the drain's lie in the east pocket's band of x. Of the named
lane registers, 602 of 840 lie east of the east pocket.

Of the hold buffers, 2,244 lie in the notches. The squares with the most
are at the west edge among the input ports (461 and 363, of which 419 and
345 end on data pins), and beside bank 6 (212). By load, 4,141 end on scan inputs, 1,506 on data pins, 387
on banks, and 325 on more than one kind.

For (d), the floorplan check's ``slice_notches`` reuses the same notch
geometry and gives 4,659 of 10,864 on the placed database when run on it,
and 4,698 on ``13_eco.odb`` in sign-off. No named cell of slices 0 and 4
lies in its notch. Their cells lie between the pockets (5,112 of slice 0's
5,629, 4,845 of slice 4's 5,210), while slices 1 and 5 fill the west
pocket.

6. Bad inputs and trials
========================

The attribution was run on the bad inputs in the next table. Each
stopped with the error shown, and no table was written.

.. table:: Bad inputs

   ================================================ ================================================================
   Input                                            Error (paths shortened)
   ================================================ ================================================================
   placed top with every cell renamed ``cell_<n>``  no cell of no_units.odb matches any unit of the built-in list
   unit list with ``u_drainage`` for the drain      required units match no cell of 7_place.odb: drain (u_drainage)
   unit list of one prefix that no cell has         no cell of 7_place.odb matches any unit of units_nothing.txt
   unit list naming an area ``east_bay``            unit drain: no area 'east_bay'; known: east_end east_pocket ...
   unit list line with ``sometimes`` for presence   units_bad_line.txt:1: expected 'unit prefix required|optional area'
   database path that does not exist                no database at none.odb
   ================================================ ================================================================

The square tables stop in the same way on an empty marker report, a
marker report with an unread line, a cell file cut short and a missing
cell file.

A trial outside the repository hid every second named cell of the
global-routed database and let the vote place it. It put 6,785 of the 7,307
hidden registers back into their own unit (92.9%), the slices at 629 to 656
of 679 each and the lanes at 55 to 95 of 105. The first version of the
attribution called every cell with a pin on a clock net part of the clock
tree, which this trial showed sends every hidden register there. In the
placed database it had put 24 unnamed scan registers into the clock tree,
which the vote now places in the slices. The attribution now takes only cells that
drive a clock net or hang on one with an open output.

7. Weaknesses and what was not checked
======================================

The vote cannot give logic shared by several units a single owner: 3,543
of the 4,296 cone cells went to slice 2. The slice 2 counts in the hot
squares are therefore mostly lane OR trees, which the cone column shows.
Ties are broken by the order of the unit list, and on a tie a cell keeps
the unit it took first, so the order in which cells are visited matters
too. The hold-out trial measures registers, not the unnamed gates that
the vote is for.

A cell counts in the square that holds its centre, and so does a gcell
(0.57 um). The route figures include the router's reservations, so they
compare squares with each other but are not the routed demand alone. Both
stages are ranked by the routed database's markers. The placed database
lacks the 11,348 cells that the tree, hold repair and global route add.
``13_eco.odb`` was not attributed. The areas in the statements are bands
of x alone.

A first version of the make rules named the database as a prerequisite.
Make then ran the stage rules of ``top.mk`` against sources changed in the
working tree. It remade the three input-limited tile views (the same but
for their header line) and started the floorplan stage, which stopped at
once. Its log replaced ``top-route-9``'s ``2_floorplan.log``. The rules now
have no prerequisites and never rebuild a stage.
