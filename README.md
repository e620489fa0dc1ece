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

The routed top of the second release build (release-2) is shown above:
the four partitions in a 2 x 2 array, the spine with the tables, hub and
egress FIFO between them, and the west and east arms to the ingress and
egress pins, under the M8 straps and the M9 straps under the bumps.

## Status

The design is **not signed off**. The latest build, release-2, started
from an empty folder at 96cf45f, and its second pass on the same folder
ran the top's ECO, finish, views, sign-off and every own check at 6927381
(runs/release_2.rst).

* `rob_partition` is signed off: `signoff run --release` gives SIGNOFF
  PASS (29 checks passed, 5 not applicable).
* `rob_top` is not. Its whole sign-off run (release-2-top) passes 28
  checks, electrical among them, and fails two. Slack misses by 13.3 ps of
  setup on three ingress inputs and by 10.7 ps of hold at FF on 32 egress
  merge queue registers, which the ECO's second route of every net left.
  The sdc check failed on the scan pins' func budget of that build, a
  quarter period where the sign-off holds them to half a period. The
  constraints are back at half a period at c60b33b, and no top layout has
  been built with them since.
* The project's own checks pass except flat timing (func setup -6.9 ps at
  SS, hold -10.7 ps at FF in every mode) and the flat clock skew (113.1 ps
  at SS against 100 ps).

Every open item stands in `signoff/pending` with its figure and cause.

## Release 1.0

Release 1.0 is commit ecaeeda, built from an empty folder at 3d8d01f and
finished at d5a1b60 (runs/release.rst, run release-1). Its partition is
signed off. Its top missed setup by 15.3 ps on three func-mode scan inputs
into partition 1 and the slew limit on 33 pins, worst 0.383 ns. Release 2
The status above is that of the build after it.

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
the release-2 layouts (own checks of release-2).

| Level | Die width (um) | Die height (um) | Die area (um2) | Utilization |
|---|---|---|---|---|
| `rob_top` | 301.968 | 251.64 | 75,987 | 31.5% of the free area |
| `rob_partition` | 111.51 | 111.51 | 12,434.5 | 55.4% of the core |

## Targets and results

Every figure below comes from run release-2: the sign-off runs
release-2-partition (at 96cf45f, with `--release`) and release-2-top (at
6927381), and the project's own checks of the same build at 6927381.
Runs are described in [runs/](runs/index.rst).

| Target | Specification | Measured |
|---|---|---|
| Ingress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 |
| Egress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 |
| Release latency without contention | 20 cycles or fewer | 18 |
| Mutants, top (all, control) | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 |
| Mutants, partition (all, control) | 26 of 30 and 14 of 20, 85% of all at a release | 27 of 30, 19 of 20, by its own bench |
| Coverage, top (lines, branches) | 90%, 90% | 98.1%, 97.7% |
| Coverage, partition (lines, branches) | 90%, 90% | 100%, 100% |
| Partition size | about 22,000 instances | 20,373 at synthesis, 22,457 placed |
| Top size of its own | 28,000 at synthesis at most | 25,829 at synthesis, 41,343 placed |
| Partition setup and hold, every mode, SS and FF | 0 ps or better | setup +14.0 ps (SS), hold +0.7 ps (FF) |
| Top setup and hold, every mode, SS and FF | 0 ps or better | func setup -13.3 ps at SS on 3 ingress inputs; hold -10.7 ps at FF on 32 egress merge registers in every mode (open) |
| Port budgets in the constraints | the specification's, half the period where none is given | partition passes; top fails on the scan pins in func, timed at a quarter period in this build and back at half a period since (open) |
| Slew, capacitance, fanout | Liberty's and the constraints' limits | partition and top pass (top worst slew 0.317 ns) |
| Port register skew | 5% of the period (47 ps) | top 32.1 ps at SS, partition 33.6 ps |
| Routing | no overflow, no DRC marker | partition 0 and 0; top 0 and 0 |
| Insertion delay and skew, flat | 600 ps, 100 ps | SS: 443.0 to 556.1 ps, skew 113.1 ps (open); FF: 270.1 to 356.0 ps, skew 85.9 ps |
| SLVT share | 25% of cells at most | 0% SLVT, 6.0% LVT of 131,171 cells |
| Scan chains | 48, balanced within 5% | 48 chains with 48 lockup latches, shift simulation of 979 shifts with no failure |
| Static IR drop, workload | 0.4% partition, 2.0% top | partition 0.371% at 24.1 mW; top 1.926% at 129.8 mW |
| Static IR drop, 1.25 times shift power | 0.5% partition, 2.5% top | partition 0.238%; top 1.448% (VSS) |
| DRC and LVS | clean | partition and top pass (stock marker classes only) |
| Equivalence, RTL match, gate simulation | proved, passes | partition and top pass |
| BIST of all 34 macros on the final netlist | passes | passes in 2,574 core cycles, and a stuck bit in one bank is reported |
| Flat timing across the hierarchy | 0 ps or better | func: setup -6.9 ps (SS) on one ingress input, hold -10.7 ps (FF) on the egress merge registers; shift and capture pass at SS and miss hold by 10.7 ps at FF (open) |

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
| `make eco-rob_partition`, `make eco-rob_top` | The ECO stage on the routed database, `8_eco.odb`, which the finish stage takes only if it leaves no worse miss |
| `make signoff` | Both levels rebuilt to GDS, the sign-off command on each, the hand-off views with their simulations, and the project's own checks |
| `make views` | Hand-off views of both levels under `build/views/`, from the final databases, with each SDC read back |
| `make views-sim` | Scan shift and BIST simulations on the hand-off netlists |
| `make own-checks` | Flat timing in every mode at both corners, SLVT share, utilization, BIST on the gate netlists and shift IR drop of the final layouts |
| `make count-cells` | Placed cells of both levels by unit and class, and the paths that carry hold buffers |

## Documents

The specification is in [doc/](doc/index.rst): the interface, the plan with
its floorplan and clocking, the review table, the slot lifecycle models and
the integration notes.
