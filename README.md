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

The routed top of commit d31c321 is shown above: the four partitions in a
2 x 2 array, the spine with the tables, hub and egress FIFO between them,
and the west and east arms to the ingress and egress pins, under the M8
straps (every 6.25 um, alternating rails) and the M9 straps under the
bumps.

The design is **not signed off**. The partition passes a whole sign-off
run (SIGNOFF PASS, signoff-partition-6 at d31c321). The top was built from
a clean checkout at d31c321 and judged by a whole sign-off run in all three
modes (signoff-top-full-2, runs/signoff_top_3.rst). It passes size,
structure, equivalence, RTL match, bench, coverage, gate simulation,
crossings, placement, grid, macros, parasitics, routing, power, IR drop,
corners, clocks, exceptions, constraints, DRC, LVS, levels and record. It
misses on slack by 12.4 ps of setup on three ingress data paths and 3.2 ps
of hold on the core reset pin in test modes, on 44 slew pins of the egress
merge nets, and on mutants (25 of 30 against 26). Every miss stands in
`signoff/pending` with its figure, together with those of the project's
own checks. An ECO stage on the routed database (`make eco-LEVEL`,
runs/eco.rst) cleared the setup, slew and core reset misses on that top
(eco-top-1), which a sign-off run of layout and timing confirmed
(signoff-eco-top-1), and left two new hold misses at FF of up to 2.7 ps.
No whole sign-off run has judged that layout yet.

These results come from one clean checkout, built in steps rather than by
a single `make signoff`: `make signoff-rob_partition` from an empty build
folder, then `make finish-rob_top` with the partition's outputs held, the
sign-off command on each level, and `make own-checks check-clock-tree
check-scan scan-sim reset-x`. A single `make signoff` from an empty
folder has not been run.

## RTL freeze

The RTL is frozen at the content of `rtl/` in commit 55e9c87, with only
the changes listed in the following table, each with its reason.

| Change | Reason |
|---|---|
| Lookup read data of both tables registered in the table wrapper, two more lookup stages (review case R19) | The descriptor read data passed about 11 gate levels into the stall registers of `ingress_distribute` before any register |
| A table access while `test_mode` is high ends with ERROR from `ahb_slave` (review case R22) | Such an access was never answered, and the interface calls for ERROR |
| `descriptor_table` and `schedule_table` folded into one wrapper, `table_ram` | The two wrappers differed only in width |
| Fault injection of the three macro models moved into `rtl/macros/macro_fault.vh` | The three models repeated the same code |

The layouts, figures and outlines of this README are those of d31c321,
built before these changes. On the changed RTL (cb239d1) the function run
of the top passes every bench run with 16.0 residues per cycle each way
and a release latency of 18 cycles, covers 98.1% of lines and 97.7% of
branches, and catches 26 of 30 mutants and 18 of 20 in control logic. The
partition's function figures are unchanged (Bench, Coverage and Mutants
run record, section 1.2). The top synthesizes to 25,835 cells against
23,867 at d31c321. Neither level has been placed, routed or signed off on
this RTL.

The outlines are listed in the following table, with the utilization of
the layouts of d31c321.

| Level | Die width (um) | Die height (um) | Die area (um2) | Utilization |
|---|---|---|---|---|
| `rob_top` | 301.968 | 251.64 | 75,987 | 27.0% of the free area |
| `rob_partition` | 111.51 | 111.51 | 12,434.5 | 55.2% of the core |

## Targets and results

Each figure names the run that made it and the commit it ran on. Runs are
described in [runs/](runs/index.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 | signoff-top-full-2, d31c321 |
| Egress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 | signoff-top-full-2, d31c321 |
| Release latency without contention | 20 cycles or fewer | 16 | signoff-top-full-2, d31c321 |
| Mutants, top (all, control) | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (open) | signoff-top-full-2, d31c321 |
| Mutants, partition (all, control) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff-partition-6, d31c321 |
| Coverage, top (lines, branches) | 90%, 90% | 98.1%, 98.0% | signoff-top-full-2, d31c321 |
| Coverage, partition (lines, branches) | 90%, 90% | 100%, 100% | signoff-partition-6, d31c321 |
| Partition size | about 22,000 instances | 20,373 at synthesis, 22,139 placed | signoff-partition-6, d31c321 |
| Top size of its own | about 14,000 planned, 28,000 limit | 23,867 at synthesis, 35,908 routed | signoff-top-full-2, d31c321 |
| Partition utilization | 54% starting | 55.2% routed | own checks, d31c321 |
| Partition setup and hold, every mode, SS and FF | 0 ps or better | setup +12.8 ps (SS), hold +2.1 ps (FF) | signoff-partition-6, d31c321 |
| Top setup and hold, every mode, SS and FF | 0 ps or better | func: setup -12.4 ps (SS, 3 endpoints); shift and capture: hold -3.2 ps (FF, 2 endpoints) (open) | signoff-top-full-2, d31c321 |
| Slew, capacitance, fanout | Liberty's and the constraints' limits | partition passes; top: 44 pins over 0.32 ns at SS, worst 0.363 ns (open) | signoff-partition-6, signoff-top-full-2, d31c321 |
| Port register skew | 5% of the period (47 ps) | top 41.4 ps at SS | signoff-top-full-2, d31c321 |
| Routing | no overflow, no DRC marker | partition 0 and 0; top 0 and 0 | signoff-partition-6, signoff-top-full-2, d31c321 |
| Insertion delay and skew, flat | 600 ps, 100 ps | SS: 459.0 to 590.7 ps, skew 131.8 ps (open); FF: 285.1 to 365.9 ps, skew 80.7 ps | own checks, d31c321 |
| SLVT share | 25% of cells at most | 0% SLVT, 5.8% LVT of 124,464 cells | own checks, d31c321 |
| Scan chains | 48, balanced within 5% | 48 chains of 827 to 829 flops (0.24% spread), 48 lockup latches, shift simulation of 957 shifts with no failure | own checks, d31c321 |
| Static IR drop, workload | 0.4% partition, 2.0% top | partition 0.350% at 20.3 mW; top 1.79% at 108.5 mW | signoff-partition-6, signoff-top-full-2, d31c321 |
| Static IR drop, 1.25 times shift power | 0.5% partition, 2.5% top | partition 0.238%; top 1.435% (VSS) at 99.7 mW | own checks, d31c321 |
| DRC and LVS | clean | partition and top pass (stock marker classes only) | signoff-partition-6, signoff-top-full-2, d31c321 |
| Equivalence, RTL match, gate simulation | proved, passes | partition and top pass | signoff-partition-6, signoff-top-full-2, d31c321 |
| BIST of all 34 macros on the final netlist | passes | passes, and a stuck bit in one bank is reported | own checks, d31c321 |
| Flat timing across the hierarchy | 0 ps or better | func: setup -2.2 ps (SS), hold -4.3 ps (FF); shift and capture: hold -19.0 ps (SS), -12.9 ps (FF) (open) | own checks, d31c321 |

The own checks of d31c321 ran on the layouts of signoff-top-full-2 and
signoff-partition-6. The partition under the top was built on a2a80a0,
whose scripts differ from d31c321 only in lines that the partition's
settings leave unused, and its whole run passed again on d31c321.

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
| `make signoff` | Both levels rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `make views` | Hand-off views of both levels under `build/views/`, from the final databases, with each SDC read back |
| `make views-sim` | Scan shift and BIST simulations on the hand-off netlists |
| `make own-checks` | Flat timing in every mode at both corners, SLVT share, utilization, BIST on the gate netlists and shift IR drop of the final layouts |
| `make count-cells` | Placed cells of both levels by unit and class, and the paths that carry hold buffers |

## Documents

The specification is in [doc/](doc/index.rst): the interface, the plan with
its floorplan and clocking, the review table, the slot lifecycle models and
the integration notes.
