.. ==========================================================================
.. index.rst
.. Table of flow and sign-off runs
.. ==========================================================================

====
Runs
====

Each run that decided something has a record of its own. The runs are
listed in the following table. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and ideal clocks before the clock tree, and area is the
placed standard-cell area without macros.

======================== ========= ======= ======== ======== ====== ========= ====== ============ ==========
Run                      Level     Stage   WNS (ps) TNS (ps) Hold   Overflow  DRC    Area (um2)   Commit
======================== ========= ======= ======== ======== ====== ========= ====== ============ ==========
synth-depth-8            partition synth   --       --       --     --        --     4,910        4f4a2ce
place-scratch-depth-8    partition place   -3.0     -5.4     --     --        --     --           4f4a2ce
synth-depth-4-5-6        partition synth   --       --       --     --        --     3,190-4,260  4f4a2ce
place-rob_partition-1    partition place   +47.2    0.0      --     --        --     4,338        f12b07b
place-rob_top-1          top       place   +6.9     0.0      --     --        --     5,256        8162347
place-rob_top-2          top       place   +8.1     0.0      --     --        --     5,264        39c3971
scan-1                   both      scan    --       --       --     --        --     --           f730eb1
backend-partition-1      partition final   -5.7     -13.0    +7.8   0         0      4,736        c5ea584
backend-top-1            top       groute  -15.3    -15.3    +3.9   1,675     --     5,838        c5ea584
backend-partition-2      partition final   -18.5    -72.6    +3.8   0         0      5,131        17902b2
signoff-partition-1      partition signoff -25.6    -86.4    +3.8   0         0      5,154        57182fd
groute-probe-top-1       top       place   --       --       --     970       --     --           c381b03
groute-probe-top-2       top       place   --       --       --     0         --     --           bca3e5a
backend-top-2            top       final   -0.4     -0.5     -9.3   0         0      6,230        bca3e5a
signoff-top-trial-1      top       signoff -0.4     -0.5     -9.3   0         0      6,231        bca3e5a
signoff-top-full-1       top       signoff -0.4     -0.5     -439   0         0      6,231        bca3e5a
own-checks-trial         top       checks  -18.5    --       -424.8 --        --     --           bca3e5a
signoff-partition-2      partition signoff +22.1    0.0      +2.1   0         0      4,307        55e9c87
signoff-partition-3      partition signoff +22.1    0.0      +2.1   0         0      4,307        09d1c3f
backend-top-3            top       groute  --       --       --     2,375     --     6,357        aba2c67
backend-top-4            top       groute  --       --       --     1,392     --     6,189        aba2c67 + margin 5 ps
backend-top-5            top       groute  --       --       --     3,673     --     6,289        b88ef55
backend-top-6            top       groute  +15.3    0.0      +9.5   0         --     6,275        a2a80a0
backend-top-7            top       groute  +5.7     0.0      +10.0  0         --     6,222        4cad587
signoff-partition-4      partition signoff +17.7    0.0      +4.7   0         0      4,305        b88ef55
signoff-partition-5      partition signoff +12.8    0.0      +2.1   0         0      4,311        4cad587
signoff-top-trial-2      top       signoff +0.4     0.0      -256   0         --     6,223        4cad587
backend-top-8            top       final   -11.4    -14.2    +1.3   0         0      6,393        d31c321
signoff-partition-6      partition signoff +12.8    0.0      +2.1   0         0      4,311        d31c321
signoff-top-full-2       top       signoff -12.4    -16.2    -3.2   0         0      6,393        d31c321
own-checks-final         both      checks  -2.2     --       -19.0  --        --     --           d31c321
backend-top-9            top       final   -26.2    --       -25.2  0         0      7,459        b323ea0
release-1-partition      partition signoff +17.7    0.0      +4.7   0         0      4,305        d5a1b60
release-1-top            top       signoff -15.3    -24.2    +0.9   0         0      7,465        d5a1b60
release-1-checks         both      checks  -33.7    --       -2.6   --        --     --           d5a1b60
handoff-1                both      views   --       --       --     --        --     --           d31c321
repeat-place-1           partition place   +54.3    0.0      --     --        --     --           8164eb3
repeat-cts-1             partition cts     +16.5    0.0      +5.9   --        --     4,272        8164eb3
repeat-groute-1          partition groute  +18.0    0.0      +10.0  0         --     4,288        8164eb3
repeat-droute-1          partition route   +28.3    0.0      +10.1  --        0      4,288        8164eb3
repeat-route-1           partition route   +28.3    0.0      +10.1  0         0      4,288        8164eb3
repeat-cts-2             partition cts     +15.3    0.0      +10.0  --        --     4,272        2e8c46b
repeat-groute-2          partition groute  +20.0    0.0      +9.2   0         --     4,282        2e8c46b
added-cells              both      final   --       --       --     --        --     --           d31c321
clock-partition-1        partition final   -10.1    -13.7    +7.2   0         0      4,278        dad47e6 + margin 15 ps
signoff-partition-7      partition signoff +22.4    0.0      +7.0   0         0      4,296        dad47e6
eco-top-1                top       eco     +6.7     0.0      -2.7   --        0      6,441        083e7cb
signoff-eco-top-1        top       signoff +6.7     0.0      -2.7   --        0      6,442        502ddd1
rel-views-sim-1          both      views   --       --       --     --        --     --           ecaeeda
signoff-partition-p5     partition signoff +14.0    0.0      +0.7   0         0      4,342        d66c106 + load 20 fF
eco-test-2               top       eco     -2,498.9 --       --     --        51     --           ecaeeda + 96cf45f ECO
flatclk-1                both      checks  --       --       --     --        --     --           ecaeeda + dad47e6
release-2-partition      partition signoff +14.0    0.0      +0.7   0         0      4,341        96cf45f
signoff-partition-pclk-3 partition signoff +15.4    0.0      +6.7   0         0      4,323        96cf45f + trial
release-2-top            top       signoff -13.3    -17.5    -10.7  0         0      7,464        6927381
release-2-checks         both      checks  -6.9     --       -10.7  --        --     --           6927381
flatclk-2                both      checks  --       --       --     --        --     --           6927381 + trial
signoff-partition-pclk-4 partition signoff +12.5    0.0      +5.0   0         0      4,330        4102b93 + trial
flatclk-4                both      checks  --       --       --     --        --     --           6927381 + trial
groute-top-t6            top       groute  +4.6     0.0      +13.0  0         --     7,444        a12df1c + rel-2 views
eco-test-3               top       eco     +1.5     0.0      -5.5   0         0      --           6927381 + 0316815 ECO
eco-test-4               top       eco     +0.7     0.0      +1.7   0         0      --           6927381 + 7657656 ECO
release-3-partition      partition signoff +12.5    0.0      +5.0   0         0      4,330        0316815
release-3-top            top       signoff 0.0      0.0      -6.1   0         3      7,440        0316815
release-3-checks         both      checks  +8.2     --       -1.5   --        --     --           0316815
eco-test-5               top       eco     -23.5    --       --     0         0      --           0316815 + d052081 ECO
eco-test-6               top       eco     -10.1    --       --     0         0      --           0316815 + 1f168ff ECO
release-4-partition      partition signoff +12.5    0.0      +5.0   0         0      4,330        d052081
release-4-top            top       signoff -7.8     -25.4    -0.4   0         1      7,425        d052081 + 1f168ff ECO
eco-r1-signoff           top       signoff 0.0      0.0      +3.8   0         0      7,457        d052081 + 1f168ff ECO
release-4-checks         both      checks  +0.7     --       -4.0   --        --     --           d052081 + 1f168ff ECO
guard-trial              top       route   +16.1    0.0      +12.5  0         --     7,428        807e97b + guard, not kept
release-5-partition      partition signoff +12.5    0.0      +5.0   0         0      4,330        807e97b
eco-probe-5              top       eco     --       --       --     --        --     --           807e97b + probes
release-5-top            top       signoff -13.8    -13.8    +2.3   0         0      7,451        807e97b + 587b54c ECO
release-5-checks         both      checks  -7.9     --       +1.7   --        --     --           807e97b + 587b54c ECO
eco-test-7               top       eco     -5.5     -7.9     -1.2   0         0      --           a6d181d ECO on release-5
eco-test-7-r2            top       eco     +3.9     0.0      +4.2   0         0      --           a6d181d ECO on release-5
release-6-partition      partition signoff +12.5    0.0      +5.0   0         0      4,330        aee052f
release-6-top            top       signoff +1.0     0.0      +1.8   0         0      7,462        aee052f
release-6-top-release    top       signoff +1.0     0.0      +1.8   0         0      7,462        aee052f
release-6-part-release   partition signoff +12.5    0.0      +5.0   0         0      4,330        aee052f
release-6-checks         both      checks  +2.6     --       +1.8   --        --     --           aee052f
clock-estimate-probe-6   top       route   --       --       --     --        --     --           807e97b, release-5 top
cts-gr-1                 top       route   +5.5     0.0      --     0         --     --           aee052f + trial, not kept
mirror-probe-6           top       route   --       --       --     --        --     --           aee052f
repeat-route-2           top       route   +5.3     0.0      +12.0  0         --     7,433        aee052f + no mirroring
repeat-eco-2             top       eco     -22.4    -49.3    +1.6   0         1      7,433        aee052f + no mirroring
ir-grid-probe-1          top       place   --       --       --     --        --     --           b126510 grids on one placement
trial-10-top             top       route   -6.3     -63.0    +12.5  0         0      7,488        b126510, stopped in ECO
release-7-partition      partition signoff +12.5    0.0      +5.0   0         0      4,330        f1fba01, 8bebae2
release-7-top            top       signoff +8.2     0.0      +2.1   0         0      7,520        f1fba01, 8bebae2
release-7-checks         both      checks  --       --       -2.4   --        --     --           8bebae2
eco-marker-probe-1       top       eco     --       --       --     --        0      --           8bebae2 round 2 + seed 7
eco-seed-1               top       eco     +8.4     0.0      +2.1   0         0      7,520        8bebae2 + seeded marker passes, not kept
slot-path-probe-1        top       final   +19.9    --       --     --        --     --           8bebae2 slot check endpoints
eco-slew-1               top       eco     +9.2     0.0      +4.7   0         0      7,521        7a9a700 ECO on release-7's route
release-8-partition      partition signoff +12.5    0.0      +5.0   0         0      4,330        7a9a700
release-8-top            top       signoff +9.2     0.0      +4.7   0         0      7,521        7a9a700
electrical-rel8          top       signoff --       --       --     --        --     7,521        10a1c80 on release-8's build
release-8-checks         both      checks  +12.5    --       -2.1   --        --     --           7a9a700
release-9-partition      partition signoff +12.5    0.0      +5.0   0         0      4,330        10a1c80
release-9-top            top       signoff +9.2     0.0      +4.7   0         0      7,521        10a1c80
release-9-part-release   partition signoff +12.5    0.0      +5.0   0         0      4,330        10a1c80
release-9-top-release    top       signoff +9.2     0.0      +4.7   0         0      7,521        10a1c80
release-9-checks         both      checks  +12.5    --       -2.1   --        --     --           10a1c80
release-9-top-release2   top       signoff +9.2     0.0      +4.7   0         0      7,521        c611974
release-10-partition     partition signoff +12.5    0.0      +5.0   0         0      4,330        754c1f8
release-10-top           top       signoff -0.6     -1.7     +0.2   0         0      7,530        754c1f8
release-10-checks        both      checks  +12.5    --       -1.9   --        --     --           754c1f8
release-10b-eco          top       eco     -0.9     -0.9     +0.0   0         0      --           ebdb30f
t32-top                  top       cts     --       --       --     --        --     7,386        edcf497, release-10 scan, stopped
t33-top                  top       eco     +21.2    0.0      +4.5   0         0      --           96f5c6a, release-10 scan, 2 slew
release-11-partition     partition signoff +12.5    0.0      +5.0   0         0      4,330        96f5c6a
release-11-top-1         top       signoff +6.5     0.0      +0.8   0         0      7,593        96f5c6a, routed db, 35 slew
release-11-checks-1      both      checks  --       --       --     --        --     --           96f5c6a
mend-test-1              top       mend    +12.8    0.0      +1.0   --        0      --           4d4fbbb on release-11's ECO
release-12-partition     partition signoff +12.5    0.0      +5.0   0         0      4,330        84f614c
release-12-top           top       signoff +12.8    0.0      +1.0   0         0      7,597        84f614c
release-12-checks        both      checks  +12.5    --       +2.4   --        --     --           84f614c
release-12-part-release  partition signoff +12.5    0.0      +5.0   0         0      4,330        84f614c
release-12-top-release   top       signoff +12.8    0.0      +1.0   0         0      7,597        84f614c
release-13-partition     partition signoff +16.3    0.0      +4.9   0         0      4,331        f4687c4, clock slew TT
release-13-top           top       eco     --       --       --     0         --     --           f4687c4 to 3c4f77a, RSZ-0074
release-13r              both      route   --       --       --     0         0      --           f4687c4, longer folder
partition-13b            partition signoff +16.4    0.0      +5.5   0         0      4,330        340fd31
eco-test-13              top       eco     +14.2    0.0      -4.5   0         0      7,606        9fcdbbb, round 1 of 2, stopped
release-14-partition     partition signoff +16.4    0.0      +5.5   0         0      4,329        46cfcdd
release-14-top           top       signoff -10.1    -144.3   -39.0  0         0      7,584        46cfcdd, route stage's db taken
release-14-checks        both      checks  -10.1    --       -39.0  --        --     --           46cfcdd, FF clock tree not read
release-14r              top       eco     --       --       --     0         --     --           46cfcdd, longer folder, stopped
mend-test-14             top       mend    --       --       --     --        --     --           eb1bc8c, DRT-1231
======================== ========= ======= ======== ======== ====== ========= ====== ============ ==========

Hold, overflow and DRC are not measured before the clock tree and routing,
so those columns are empty until the back end runs.

The records are:

* :doc:`buffer_depth` (the synthesis study that set ``BUFFER_DEPTH``)
* :doc:`first_placement` (both levels placed at 941 ps)
* :doc:`function` (bench, coverage and mutants at both levels)
* :doc:`backend_first` (the first clock tree and routing of both levels)
* :doc:`backend_scan` (the partition's back end with the chains stitched)
* :doc:`signoff_partition_1` (the first sign-off run of the routed partition)
* :doc:`backend_top_2` (the top's congestion at the arms' mouths and its
  floorplan fix)
* :doc:`signoff_top_1` (the first routed top and its trial sign-off)
* :doc:`signoff_partition_2` (the partition's closure to SIGNOFF PASS)
* :doc:`backend_top_5` (the top's register tree balance and the ingress
  hold that filled the west arm)
* :doc:`signoff_top_2` (the trial sign-off of the balanced top, the IR
  trial of the M8 pitch and the fixes that followed)
* :doc:`signoff_top_3` (the whole sign-off run of the top built from a
  clean checkout, and the own checks of both levels)
* :doc:`release_14` (the fourteenth release build: the current flow from
  an empty folder, the top repeated across two folders, and the router
  short at a partition edge that left the top on its routed database)
* :doc:`release_13` (the thirteenth release build: the flow's own
  mirroring, the top's detailed routing that still differs between build
  folders, and the ECO's stop on a net's global route)
* :doc:`release_12` (the twelfth release build, SIGNOFF PASS at both
  levels with the fabric reset mend and the mend stage)
* :doc:`release_11` (the eleventh release build, the ingress port paths
  given slack at their cause, and the mend stage for the ECO's last hold
  misses)
* :doc:`release_10` (the tenth release build, the fabric reset asserted at
  the pin's fall, the top's setup miss of 0.6 ps that the ECO's second
  round left, and the crossing and record entries that followed)
* :doc:`release_9` (the ninth release build, Release 1.3, SIGNOFF PASS at
  both levels with two own checks missing, so not signed off)
* :doc:`release_8` (the eighth release build: the ECO's slew repair on
  its own global route, and the top's stale pending row)
* :doc:`release_7` (the seventh release build: the slot check after a
  schedule rewrite, the shared 50 um bump array and its grid, the ECO's pin
  access and marker passes, and the floorplan check of the top)
* :doc:`release_6` (the sixth release build, both levels signed off in
  one pass from an empty folder, the top's ECO, and the clock estimate of
  the leaf balance against extraction)
* :doc:`release_5` (the fifth release build, the tool crash in its ECO
  and the resume at the ECO's fix, the ECO's hold repair that left the
  top's one setup miss, and the port hold guard that was not kept)
* :doc:`release_4` (the fourth release build, carried on at the ECO's
  commit from the top's ECO on, its ECO rounds, and a sign-off run of the
  first round's database)
* :doc:`release_3` (the third release build, in one pass from an empty
  folder, and the open clock nets that its ECO left)
* :doc:`release_2` (the second release build, the partition's output load,
  the ECO's global route and the scan budget that the sdc check rejected)
* :doc:`release` (the release build of both levels from an empty folder,
  and the ECO that the finish stage rejected)
* :doc:`backend_top_10` (the causes of the release-2 top's slack misses:
  the ingress hold cells, the scan pin order and the ECO's clock wires)
* :doc:`backend_top_9` (a trial of a fixed partition branch delay and a
  wire limit on repair buffers at the top)
* :doc:`handoff` (the hand-off views of both levels, their SDC read back,
  and the shift and BIST simulations on the hand-off netlists)
* :doc:`repeatability` (the partition's stages run twice on one input, the
  mirroring that made the clock tree and route stages differ, and the
  flow's own mirroring)
* :doc:`added_cells` (the placed cells of both levels by unit and class,
  and the paths that hold the top's hold buffers)
* :doc:`clock_partition` (the balance of the partition's clock tree and
  the sign-off run of the balanced partition)
* :doc:`eco` (the cause of the probe ECO's markers, and the ECO stage on
  the routed top)
