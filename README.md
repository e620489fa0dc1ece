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

The routed top of the release build is shown above: the four partitions in
a 2 x 2 array, the spine with the tables, hub and egress FIFO between them,
and the west and east arms to the ingress and egress pins, under the M8
straps and the M9 straps under the bumps.

## Release 1.0

Release 1.0 is commit ecaeeda. Its build folder started empty: `make
signoff` ran at 3d8d01f, then once more at d5a1b60 to take up the ECO
acceptance in the finish stage, which reran only the top's finish, the
views and the checks (runs/release.rst, run release-1). The design is
**not signed off**.

* `rob_partition` is signed off: `signoff run --release` gives SIGNOFF PASS
  (29 checks passed, 5 not applicable).
* `rob_top` is not. Its whole sign-off run (release-1-top) passes
  every check but two. Slack misses by 15.3 ps of setup on three func-mode
  scan inputs into partition 1, and electrical by 33 pins over the 0.32 ns
  slew limit, 31 of them on partition output nets into the egress merge,
  worst 0.383 ns. Hold passes in every mode at every corner.
* The project's own checks pass except flat timing (func setup -33.7 ps at
  SS, hold -2.6 ps at FF) and the flat clock skew (115.8 ps at SS against
  100 ps).

Every miss stands in `signoff/pending` with its figure. The ECO stage on
the routed database set out to repair the slew and setup misses, but its
repair buffers were legalized far from their nets, and its result missed
setup by 1.75 ns with 147 slew misses. The finish stage therefore rejected
its database, and the release top is the one routed before the ECO
(runs/release.rst, section 2).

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
the release layouts (own checks of release-1).

| Level | Die width (um) | Die height (um) | Die area (um2) | Utilization |
|---|---|---|---|---|
| `rob_top` | 301.968 | 251.64 | 75,987 | 31.5% of the free area |
| `rob_partition` | 111.51 | 111.51 | 12,434.5 | 55.1% of the core |

## Targets and results

Every figure below comes from run release-1 at ecaeeda: the sign-off
runs release-1-partition (with `--release`) and
release-1-top, and the project's own checks of the same build.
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
| Partition size | about 22,000 instances | 20,373 at synthesis, 22,061 placed |
| Top size of its own | 28,000 at synthesis at most | 25,829 at synthesis, 41,706 placed |
| Partition setup and hold, every mode, SS and FF | 0 ps or better | setup +17.7 ps (SS), hold +4.7 ps (FF) |
| Top setup and hold, every mode, SS and FF | 0 ps or better | func setup -15.3 ps at SS on 3 scan inputs into partition 1 (open); hold +0.9 ps (FF) |
| Slew, capacitance, fanout | Liberty's and the constraints' limits | partition passes; top: 33 pins over 0.32 ns at SS, worst 0.383 ns (open) |
| Port register skew | 5% of the period (47 ps) | top 35.4 ps at SS, partition 36.2 ps |
| Routing | no overflow, no DRC marker | partition 0 and 0; top 0 and 0 |
| Insertion delay and skew, flat | 600 ps, 100 ps | SS: 448.3 to 564.2 ps, skew 115.8 ps (open); FF: 273.7 to 353.9 ps, skew 80.2 ps |
| SLVT share | 25% of cells at most | 0% SLVT, 6.0% LVT of 129,950 cells |
| Scan chains | 48, balanced within 5% | 48 chains, each of 618 or 619 partition flops and 231 or 232 top flops, 48 lockup latches, shift simulation of 979 shifts with no failure |
| Static IR drop, workload | 0.4% partition, 2.0% top | partition 0.358% at 23.8 mW; top 1.905% at 128.6 mW |
| Static IR drop, 1.25 times shift power | 0.5% partition, 2.5% top | partition 0.238%; top 1.438% (VSS) |
| DRC and LVS | clean | partition and top pass (stock marker classes only) |
| Equivalence, RTL match, gate simulation | proved, passes | partition and top pass |
| BIST of all 34 macros on the final netlist | passes | passes in 2,574 core cycles, and a stuck bit in one bank is reported |
| Flat timing across the hierarchy | 0 ps or better | func: setup -33.7 ps (SS) on the same scan inputs, hold -2.6 ps (FF) on ingress ports; shift and capture pass (open) |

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
| `make signoff` | Both levels rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `make views` | Hand-off views of both levels under `build/views/`, from the final databases, with each SDC read back |
| `make views-sim` | Scan shift and BIST simulations on the hand-off netlists |
| `make own-checks` | Flat timing in every mode at both corners, SLVT share, utilization, BIST on the gate netlists and shift IR drop of the final layouts |
| `make count-cells` | Placed cells of both levels by unit and class, and the paths that carry hold buffers |

## Documents

The specification is in [doc/](doc/index.rst): the interface, the plan with
its floorplan and clocking, the review table, the slot lifecycle models and
the integration notes.
