===================
Porbandar-TESS runs
===================

1. Table of runs
================

Every run that decided something is listed below, failed ones too, and
each has a record of its own in this folder under the run's name. Slack is
at SS with the specification's uncertainty and 5% derates. Before the clock
tree it uses ideal clocks and placement parasitics. A dash means that the
run did not reach that figure.

.. table:: Runs

   ==================== =========== ===== ==================== ========= ======== ============== ======== ====== =======================
   Run                  Commit      Level Stage reached        WNS       TNS      Hold WNS       Overflow DRC    Area
   ==================== =========== ===== ==================== ========= ======== ============== ======== ====== =======================
   ``model-rounding-1`` ``9b41539`` model vector scan          --        --       --             --       --     --
   ``bench-1``          ``604ce1d`` unit  bench                --        --       --             --       --     --
   ``top-trial-1``      ``907f8e0`` top   placement, no repair -571 ps   -278 ns  --             --       --     43,435 cells (Yosys)
   ``tile-place-1``     ``2a9c67b`` tile  detailed placement   +13.8 ps  0        -8.2 ps        --       --     55.0% of 5,733.7 um2
   ``top-place-1``      ``530a389`` top   detailed placement   -47.4 ps  -47.4 ps +10.6 ps       stopped  --     28.1% of 35,808 um2
   ``bench-2``          ``ecf7be1`` unit  bench                --        --       --             --       --     --
   ``top-place-2``      ``ecf7be1`` top   detailed placement   -57.0 ps  -57.0 ps +10.6 ps       --       --     26.6% of 35,718 um2
   ``tile-route-1``     ``062c54a`` tile  GDS, sign-off FAIL   +42.2 ps  0        +10.4 ps (FF)  0        0      3,405 um2, 60% of rows
   ``bench-3``          ``a6382ec`` unit  bench                --        --       --             --       --     --
   ``top-place-3``      ``8a454af`` top   detailed placement   0.0 ps    0        +10.6 ps       --       --     28.8% of 35,718 um2
   ``coverage-1``       ``0fa5f41`` unit  coverage             --        --       --             --       --     --
   ``top-ir-early-1``   ``cbb5956`` top   static IR, FAIL      --        --       --             --       --     --
   ``tile-route-2``     ``bc86df2`` tile  GDS, SIGNOFF PASS    +25.6 ps  0        +9.2 ps (FF)   0        0      3,467 um2
   ``top-ir-early-2``   ``6e8adf4`` top   static IR, PASS      --        --       --             --       --     --
   ``top-route-1``      ``e405963`` tile  GDS, SIGNOFF PASS    +25.6 ps  0        +9.2 ps (FF)   0        0      3,467 um2
   ``top-route-1``      ``e405963`` top   global route         -129.8 ps -4.9 ns  -212.2 ps (FF) 0        --     77,441 um2, 74% of core
   ``top-cts-2``        ``fe28cde`` top   global route only    -271.5 ps --       -42.3 ps (FF)  0        --     --
   ``top-route-2``      ``4bfa592`` top   global route         -111.4 ps -5.0 ns  -35.1 ps (FF)  0        --     77,509 um2, 74% of core
   ``top-route-3``      ``d192e7b`` top   tree; GR stopped     -71.5 ps  -2.1 ns  -30.2 ps (FF)  3        --     --
   ``top-route-4``      ``44ae75c`` top   global route         -181.0 ps -4.0 ns  -76.2 ps (FF)  0        --     77,770 um2, 75% of core
   ``top-route-3``      ``856792d`` top   GR, overflow         -106.4 ps -2.9 ns  --             3        --     --
   ``top-route-5``      ``b34cdb9`` top   GDS, sign-off FAIL   -75.2 ps  -3.0 ns  -41.9 ps (FF)  0        561    77,509 um2, 74% of core
   ``top-route-6``      ``6180363`` tile  GDS, SIGNOFF PASS    +25.6 ps  0        +9.2 ps (FF)   0        0      3,467 um2
   ``top-route-6``      ``6180363`` top   tree; GR overflow    -167.6 ps -6.3 ns  -37.7 ps (FF)  28,771   --     20.5% of 51,507 um2 rows
   ``top-route-6``      ``c1f3198`` top   global route         -200.8 ps -1.0 ns  -44.4 ps (FF)  0        --     20.1% of 51,507 um2 rows
   ``top-route-7``      ``85ecb13`` tile  GDS, SIGNOFF PASS    +25.6 ps  0        +9.2 ps (FF)   0        0      3,467 um2
   ``top-route-7``      ``cca19ab`` top   detailed route       -200.8 ps -1.0 ns  -44.4 ps (FF)  0        --     20.1% of 51,507 um2 rows
   ``top-route-8``      ``7f2e282`` top   GR before repair     -133.8 ps -4.1 ns  -17.8 ps (FF)  0        --     --
   ``top-route-8``      ``62caf19`` top   tree and repair      -104.5 ps --       +8.8 ps (FF)   --       --     --
   ``top-route-9``      ``e3c3d98`` tile  GDS, SIGNOFF PASS    +25.6 ps  0        +9.2 ps (FF)   0        0      3,467 um2
   ``top-route-9``      ``e3c3d98`` top   GDS, sign-off FAIL   -60.4 ps  -0.25 ns +4.7 ps (FF)   0        564    11,373 um2 of cells
   ``ir-hierarchy-1``   ``4a9a85a`` both  IR sum, 1.25x virus  --        --       --             --       --     --
   ``top-hotspot-1``    ``8dd3655`` top   attribution          --        --       --             --       --     --
   ``flat-timing-2``    ``8c8bff0`` both  flat timing, FAIL    -73.1 ps  -0.53 ns +4.7 ps (FF)   --       --     --
   ``views-1``          ``c969bcc`` both  views, model check   --        --       --             --       --     --
   ``top-route-10``     ``814cfb7`` top   detailed placement   +3.4 ps   0        --             105 (GR) --     20.9% of 51,507 um2 rows
   ``top-route-10``     ``c27e43a`` top   tree and repair      -33.8 ps  -0.58 ns +9.5 ps (FF)   510 (GR) --     --
   ``top-route-10``     ``795af29`` top   tree and repair      -272.9 ps -12.6 ns +5.6 ps (FF)   5 (GR)   --     --
   ``top-route-11``     ``f1e2acf`` top   tree and repair      -3.9 ps   -0.01 ns +8.6 ps (FF)   0 (GR)   --     77,572 um2, 74% of core
   ``top-route-11``     ``dfc712b`` top   global route         -99.7 ps  -1.60 ns -15.6 ps (FF)  0        --     --
   ``rtl-pocket-1``     ``4c11354`` unit  bench, mutants       --        --       --             --       --     56,807 logic cells
   ``top-route-11``     ``dfc712b`` top   detailed route       --        --       --             0        0 DRT  --
   ``top-route-12``     ``187d303`` top   tree and repair      +7.4 ps   0        -6.6 ps (FF)   --       --     --
   ``top-route-12``     ``187d303`` top   global route         -13.6 ps  -0.21 ns -21.6 ps (FF)  0        --     --
   ``top-route-12``     ``187d303`` top   final, extracted     -72.5 ps  -3.30 ns -19.9 ps (FF)  0        0 DRT  --
   ``top-route-12``     ``e919233`` top   GDS, sign-off FAIL   +4.6 ps   0        -25.7 ps (FF)  0        0      11,467 um2 of cells
   ``top-route-12``     ``45432d5`` top   GDS, sign-off FAIL   -7.0 ps   -0.09 ns -0.6 ps (FF)   0        0      11,470 um2 of cells
   ``rtl-repair-1``     ``96fe805`` unit  smoke, four-state    --        --       --             --       --     --
   ``top-route-13``     ``96fe805`` tile  GDS, SIGNOFF PASS    +25.6 ps  0        +9.2 ps (FF)   0        0      3,467 um2
   ``top-route-13``     ``4680a60`` top   global route         -4.8 ps   -0.01 ns -14.4 ps (FF)  0        --     --
   ``top-route-13``     ``4680a60`` top   final, extracted     +9.7 ps   0        -18.1 ps (FF)  0        0 DRT  --
   ``top-route-13``     ``4680a60`` top   GDS before ECO, FAIL +9.7 ps   0        -18.1 ps (FF)  0        1      11,414 um2 of cells
   ``top-route-13``     ``0967bd8`` top   GDS after ECO, FAIL  +9.6 ps   0        -4.6 ps (FF)   0        0      --
   ``top-route-14``     ``96fe805`` tile  GDS, SIGNOFF PASS    +25.6 ps  0        +9.2 ps (FF)   0        0      3,467 um2
   ``top-route-14``     ``fa25336`` top   global route         -4.8 ps   -0.01 ns -14.4 ps (FF)  0        --     --
   ``top-route-14``     ``fa25336`` top   GDS after ECO, FAIL  +14.4 ps  0        +0.6 ps (FF)   0        0      11,639 um2 of cells
   ==================== =========== ===== ==================== ========= ======== ============== ======== ====== =======================
