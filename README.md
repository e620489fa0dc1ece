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

The routed top of the third release build (release-3) is shown above:
the four partitions in a 2 x 2 array, the spine with the tables, hub and
egress FIFO between them, and the west and east arms to the ingress and
egress pins, under the M8 straps and the M9 straps under the bumps.

## Status

The design is **not signed off**. The latest build, release-4, was started
as one `make signoff` from an empty folder on a clean clone of d052081 and
carried on in the same folder at 1f168ff from the top's ECO on, whose only
flow change is the ECO script (runs/release_4.rst); it is therefore not
one pass at one commit. The last build made in one pass at one commit is
release-3 (0316815, runs/release_3.rst).

* `rob_partition` is signed off: `signoff run` and `signoff run --release`
  give SIGNOFF PASS (29 checks passed, 5 not applicable) in release-4, with
  the same figures as release-3 (setup +12.5 ps, hold +5.0 ps, clock skew
  27.9 ps).
* `rob_top` is not. In release-4 the ECO's second round ended worse than
  its first, so the finish stage took the routed database, whose sign-off
  run (release-4-top) fails slack (setup -7.8 ps at SS on six ingress
  ports, hold -0.4 ps at FF on four egress merge registers), electrical
  (one pin at 0.3395 ns against 0.32 ns) and routing (one M2 spacing
  marker by a partition pin); routing has no open, and lvs and parasitics
  pass. A sign-off run of the ECO's first round of the same build,
  finished by hand (eco-r1-signoff), passes slack, routing, lvs and
  parasitics and fails only electrical, on one pin at 0.3219 ns: the
  shift clock's 245 um branch to the fabric clock mux, which has no
  repeater. Since 2366a1f the ECO stops after such a round, and since
  375ba53 the clock tree stage buffers that branch; no build has run with
  them yet.
* The project's own checks of release-4 pass except flat timing, which
  reads func hold at FF -4.0 ps on nine egress port valid registers (func
  setup +0.7 ps, shift and capture pass); they ran on the routed database
  that the finish stage took, not on the trial's. The flat clock skew
  passes at SS (74.9 ps, insertion 499.6 to 574.6 ps) and at FF (60.3 ps,
  291.5 to 351.8 ps).

Every open item stands in `signoff/pending` with its figure and cause.

## Releases

Release 1.1 is commit 0316815, built by run release-3: one `make signoff`
from an empty folder on a clean clone, with the hand-off views, the hand-off
SDC and both simulations on the hand-off netlists, and `signoff run
--release` on the partition (runs/release_3.rst). The integration notes and
the layout picture are its own. The top is not signed off in it. Release-4
(runs/release_4.rst), whose figures the table below gives, is not a
release: it was carried on at a second commit from the top's ECO on.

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
the release-4 layouts (own checks of release-4).

| Level | Die width (um) | Die height (um) | Die area (um2) | Utilization |
|---|---|---|---|---|
| `rob_top` | 301.968 | 251.64 | 75,987 | 31.3% of the free area |
| `rob_partition` | 111.51 | 111.51 | 12,434.5 | 55.3% of the core |

## Targets and results

Every figure below comes from run release-4 (partition and top up to
routing at d052081, the top's ECO and everything after it at 1f168ff;
runs/release_4.rst): the sign-off runs release-4-partition (also with
`--release`) and release-4-top, and the project's own checks of the same
build. Where the trial eco-r1-signoff (the same build's first ECO round,
finished by hand and judged by the sign-off command) reads otherwise, its
figure follows in brackets. Runs are described in
[runs/](runs/index.rst).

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
| Top size of its own | 28,000 at synthesis at most | 25,829 at synthesis, 40,952 placed |
| Partition setup and hold, every mode, SS and FF | 0 ps or better | setup +12.5 ps (SS), hold +5.0 ps (FF) |
| Top setup and hold, every mode, SS and FF | 0 ps or better | setup -7.8 ps (SS) on six ingress ports, hold -0.4 ps (FF) on four egress merge registers (open) [eco-r1-signoff: setup 0.0 ps, hold +3.8 ps, pass] |
| Port budgets in the constraints | the specification's, half the period where none is given | partition and top pass |
| Slew, capacitance, fanout | Liberty's and the constraints' limits | partition passes; top: one pin at 0.3395 ns against 0.32 ns (open) [eco-r1-signoff: one pin at 0.3219 ns, the fabric clock mux's shift input (open)] |
| Port register skew | 5% of the period (47 ps) | top 35.1 ps at SS, partition 11.6 ps |
| Routing, LVS, parasitics | no overflow, no DRC marker, no open | partition passes; top: no open and no short, LVS and parasitics pass, routing fails on one M2 spacing marker by a partition pin (open) [eco-r1-signoff: all three pass] |
| Insertion delay and skew, flat | 600 ps, 100 ps | SS: 499.6 to 574.6 ps, skew 74.9 ps; FF: 291.5 to 351.8 ps, skew 60.3 ps |
| SLVT share | 25% of cells at most | 0% SLVT, 5.9% LVT of 132,996 cells |
| Scan chains | 48, balanced within 5% | 48 chains of 849 to 851 flops with 48 lockup latches, shift simulation of 979 shifts with no failure |
| Static IR drop, workload | 0.4% partition, 2.0% top | partition 0.258% at 23.9 mW; top 1.907% at 128.8 mW |
| Static IR drop, 1.25 times shift power | 0.5% partition, 2.5% top | partition 0.238%; top 1.446% (VSS) |
| DRC and LVS | clean | pass at both levels |
| Equivalence, RTL match, gate simulation | proved, passes | partition and top pass |
| BIST of all 34 macros on the final netlist | passes | passes in 2,574 core cycles, and a stuck bit in one bank is reported |
| Flat timing across the hierarchy | 0 ps or better | func: setup +0.7 ps (SS), hold -4.0 ps (FF) on nine egress port valid registers (open); shift and capture pass |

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
