# Beaminster-ROB

Beaminster-ROB is the key-switch reorder buffer of a CKKS accelerator. It
takes residues limb-major from the NTT unit, 512 bits a cycle, and hands them
to basis extension digit-major, holding up to eight partial digit tiles until
every limb of a digit has arrived. It is implemented in ASAP7 at 1.06 GHz
(941 ps) as four identical hardened partitions (`rob_partition`, eight
`fakeregfile_128x64` banks each) under a top (`rob_top`, with the limb
descriptor table in `fakeram7_256x32` and the digit schedule in
`fakeram_256x64`), with staggered-clock scan.

![Routed top](runs/rob_top_final.png)

The routed top of the fifth release build (release-5) is shown above:
the four partitions in a 2 x 2 array, the spine with the tables, hub and
egress FIFO between them, and the west and east arms to the ingress and
egress pins, under the M8 straps and the M9 straps under the bumps.

## Status

The design is **not signed off**. The latest build, release-5, was started
as one `make signoff` from an empty folder on a clean clone of 807e97b;
its top's ECO stage crashed in the tool, and the same make went on in the
same folder at 587b54c, whose changes are the ECO script and the pending
rows (runs/release_5.rst). It is therefore not one pass at one commit. The
last build made in one pass at one commit is release-3 (0316815,
runs/release_3.rst).

* `rob_partition` is signed off: `signoff run` gives SIGNOFF PASS (29
  checks passed, 5 not applicable) in release-5, with the same layout as
  release-3 and release-4 (setup +12.5 ps, hold +5.0 ps, clock skew
  27.9 ps).
* `rob_top` is not. Its sign-off run in release-5 (release-5-top) passes
  29 checks and fails one, slack: one setup endpoint at SS,
  `in_data[38]` into `u_ingress_port/port_data[38]_reg`, at -13.8 ps, a
  path that had no miss before the ECO and got a second HB4xp67 from the
  ECO's hold repair. Electrical, routing, lvs and parasitics pass, and
  hold passes at +2.3 ps. Since a6d181d the ECO's hold repair keeps the
  stages' 30 ps setup margin; a trial of it on a copy of release-5's
  routed top (eco-test-7) left three setup misses (worst -5.5 ps) and six
  hold misses (worst -1.2 ps at FF) after its first round.
* The project's own checks of release-5 pass except flat timing, which
  reads func setup -7.9 ps at SS on the same endpoint (flat hold, which
  missed in release-4, passes in every mode), and the flat clock at SS:
  skew 110.2 ps and insertion up to 608.1 ps, from one leaf net of the
  top's register tree that reaches its leaf buffer 131 ps after its
  driver in the routed top, before the ECO (release-4 passed at
  74.9 ps); FF passes at 93.7 ps.

Every open item stands in `signoff/pending` with its figure and cause.

## Releases

Release 1.1 is commit 0316815, built by run release-3: one `make signoff`
from an empty folder on a clean clone, with the hand-off views, the hand-off
SDC and both simulations on the hand-off netlists, and `signoff run
--release` on the partition (runs/release_3.rst). The integration notes and
the layout picture of that time were its own. The top is not signed off
in it. Release-4 (runs/release_4.rst) and release-5 (runs/release_5.rst),
whose figures the table below and the picture above give, are not
releases: each was carried on at a second commit from the top's ECO on.

Release 1.0 is commit ecaeeda, built from an empty folder at 3d8d01f and
finished at d5a1b60 (runs/release.rst, run release-1). Release-2
(runs/release_2.rst) took two passes on one folder.

## RTL freeze

The RTL is frozen at the content of `rtl/` in commit 55e9c87, with only
the changes listed in the following table, each with its reason.

| Change | Reason |
|---|---|
| Lookup read data of both tables registered in the table wrapper, two more lookup stages (review case R19) | The descriptor read data passed about 11 gate levels into the stall registers of `ingress_distribute` before any register |
| A table access while `test_mode` is high ends with ERROR from `ahb_slave` (review case R22) | Such an access was never answered, and the interface calls for ERROR |
| `descriptor_table` and `schedule_table` folded into one wrapper, `table_ram` | The two wrappers differed only in width |
| Fault injection of the three macro models moved into `rtl/macros/macro_fault.vh` | The three models repeated the same code |

The outlines are listed in the following table, with the utilization of
the release-5 layouts (own checks of release-5).

| Level | Die width (um) | Die height (um) | Die area (um2) | Utilization |
|---|---|---|---|---|
| `rob_top` | 301.968 | 251.64 | 75,987 | 31.4% of the free area |
| `rob_partition` | 111.51 | 111.51 | 12,434.5 | 55.3% of the core |

## Targets and results

Every figure below comes from run release-5 (partition and top up to
routing at 807e97b, the top's ECO and everything after it at 587b54c;
runs/release_5.rst): the sign-off runs release-5-partition and
release-5-top, and the project's own checks of the same build. Runs are
described in [runs/](runs/index.rst).

| Target | Specification | Measured |
|---|---|---|
| Ingress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 |
| Egress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 |
| Release latency without contention | 20 cycles or fewer | 18 |
| Mutants, top (all, control) | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 |
| Mutants, partition (all, control) | 26 of 30 and 14 of 20, 85% of all at a release | 27 of 30, 19 of 20, by its own bench |
| Coverage, top (lines, branches) | 90%, 90% | 98.1%, 97.7% |
| Coverage, partition (lines, branches) | 90%, 90% | 100%, 100% |
| Partition size | about 22,000 instances | 20,373 at synthesis, 23,011 placed |
| Top size of its own | 28,000 at synthesis at most | 25,829 at synthesis, 41,215 placed |
| Partition setup and hold, every mode, SS and FF | 0 ps or better | setup +12.5 ps (SS), hold +5.0 ps (FF) |
| Top setup and hold, every mode, SS and FF | 0 ps or better | setup -13.8 ps (SS) on one ingress port, `in_data[38]` (open); hold +2.3 ps (FF) |
| Port budgets in the constraints | the specification's, half the period where none is given | partition and top pass |
| Slew, capacitance, fanout | Liberty's and the constraints' limits | partition and top pass |
| Port register skew | 5% of the period (47 ps) | top 35.2 ps at SS, partition 11.6 ps |
| Routing, LVS, parasitics | no overflow, no DRC marker, no open | partition and top pass |
| Insertion delay and skew, flat | 600 ps, 100 ps | SS: 497.8 to 608.1 ps, skew 110.2 ps (open; release-4: 74.9 ps); FF: 290.1 to 383.8 ps, skew 93.7 ps |
| SLVT share | 25% of cells at most | 0% SLVT, 5.9% LVT of 133,259 cells |
| Scan chains | 48, balanced within 5% | 48 chains of 849 to 851 flops with 48 lockup latches, shift simulation of 979 shifts with no failure |
| Static IR drop, workload | 0.4% partition, 2.0% top | partition 0.258% at 23.9 mW; top 1.906% at 128.7 mW |
| Static IR drop, 1.25 times shift power | 0.5% partition, 2.5% top | partition 0.238%; top 1.446% (VSS) |
| DRC and LVS | clean | pass at both levels |
| Equivalence, RTL match, gate simulation | proved, passes | partition and top pass |
| BIST of all 34 macros on the final netlist | passes | passes in 2,574 core cycles, and a stuck bit in one bank is reported |
| Flat timing across the hierarchy | 0 ps or better | func: setup -7.9 ps (SS) on `in_data[38]`, the top's one miss (open), hold +1.7 ps (FF); shift and capture pass |

The partition's power and its share of the top's come from the traffic of
its own bench (`tb/partition_tb.sv`), which is the bench that counts at a
release. Figures that rest on the typical-only SRAM views (power and IR
drop of the levels with macros) are estimates.

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, Rumur (for `make model` only), Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
The machine's `signoff` command is the project's sign-off: only its SIGNOFF
PASS signs a level off.

## Use

The test command, which CI runs, is:

    make test

It runs the bench with coverage and mutants under `signoff` at both
levels, the model's tests, the
partition's flow through placement with the constraint check, and the early
sign-off of both levels. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlists of both levels |
| `make place-rob_partition`, `make place-rob_top` | Placed databases under `build/<level>/` |
| `make model` | The slot lifecycle models (outside CI, needs Rumur) |
| `make function` | The bench under `signoff` at both levels |
| `make final-views-rob_partition` | The routed partition, its GDS and hand-off views |
| `make eco-rob_partition`, `make eco-rob_top` | The ECO stage on the routed database, `8_eco.odb`, which the finish stage takes only if it leaves no worse miss, no more slew misses and no routing marker |
| `make signoff` | Both levels rebuilt to GDS, the sign-off command on each, the hand-off views with their simulations, and the project's own checks |
| `make views` | Hand-off views of both levels under `build/views/`, from the final databases, with each SDC read back |
| `make views-sim` | Scan shift and BIST simulations on the hand-off netlists |
| `make own-checks` | Flat timing in every mode at both corners, SLVT share, utilization, BIST on the gate netlists and shift IR drop of the final layouts |
| `make count-cells` | Placed cells of both levels by unit and class, and the paths that carry hold buffers |

## Documents

The specification is in [doc/](doc/index.rst): the interface, the plan with
its floorplan and clocking, the review table, the slot lifecycle models and
the integration notes.
