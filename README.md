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

The routed top of commit bca3e5a is shown above: the four partitions in a
2 x 2 array, the spine with the tables, hub and egress FIFO between them,
and the west and east arms to the ingress and egress pins, under the M8 and
M9 straps.

The design is **not signed off**. The partition passes a whole sign-off
run (SIGNOFF PASS, signoff-partition-3 at 09d1c3f). The top was routed to
GDS at bca3e5a and judged by a whole sign-off run in all three modes, which
failed on structure, crossings, electrical, slack, IR drop, clocks,
constraints, levels and record (runs/signoff_top_1.rst). The fixes that
run called for are committed, but with them the top's flow stops in global
routing with 2,375 overflows at the west arm's end, so no top layout of
the final commit exists. Every miss stands in `signoff/pending` with its
figure, together with those of the project's own checks.

## RTL freeze

The RTL is frozen at the content of `rtl/` in commit 55e9c87, which is
unchanged in every later commit. The outlines that go with it are listed
in the following table.

| Level | Die width (um) | Die height (um) | Die area (um2) | Utilization |
|---|---|---|---|---|
| `rob_top` | 301.968 | 251.64 | 75,987 | 26.3% of the free area |
| `rob_partition` | 111.51 | 111.51 | 12,434.5 | 55.1% of the core |

## Targets and results

Each figure names the run that made it and the commit it ran on. Runs are
described in [runs/](runs/index.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Ingress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 | function, c45f3d7 |
| Egress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 | function, c45f3d7 |
| Release latency without contention | 20 cycles or fewer | 16 | function, c45f3d7 |
| Mutants, top (all, control) | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 (open) | function, c45f3d7 |
| Mutants, partition (all, control) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | function, c45f3d7 |
| Coverage, top (lines, branches) | 90%, 90% | 98.1%, 98.0% | function, c45f3d7 |
| Coverage, partition (lines, branches) | 90%, 90% | 100%, 100% | function, c45f3d7 |
| Partition size | about 22,000 instances | 20,373 at synthesis, 22,088 placed | signoff-partition-3, 09d1c3f |
| Top size of its own | about 14,000 planned, 28,000 limit | 23,867 at synthesis, 36,899 routed | signoff-top-full-1, bca3e5a |
| Partition utilization | 54% starting | 55.1% routed | signoff-partition-3, 09d1c3f |
| Partition setup and hold, every mode, SS and FF | 0 ps or better | setup +22.1 ps (SS), hold +2.1 ps (FF) | signoff-partition-3, 09d1c3f |
| Top setup and hold, every mode, SS and FF | 0 ps or better | func: setup -0.4 ps (SS), hold -9.3 ps (FF); shift and capture: hold -439 ps (open) | signoff-top-full-1, bca3e5a |
| Routing | no overflow, no DRC marker | partition 0 and 0; top 0 and 0, but 2,375 overflows with the settings of the final commit (open) | signoff-partition-3, 09d1c3f; signoff-top-full-1, bca3e5a; backend-top-3, aba2c67 |
| Insertion delay and skew, flat | 600 ps, 100 ps | SS: 521.6 to 663.5 ps, skew 141.9 ps; FF: 294.1 to 393.4 ps, skew 99.4 ps (open) | own-checks-trial, bca3e5a |
| SLVT share | 25% of cells at most | 0% SLVT, 4.7% LVT of 166,645 cells | own-checks-trial, bca3e5a |
| Scan chains | 48, balanced within 5% | 48 chains of 827 to 829 flops (0.24% spread), 48 lockup latches, shift simulation of 956 shifts with no failure | own-checks-trial, bca3e5a |
| Static IR drop, workload | 0.4% partition, 2.0% top | partition 0.352% at 20.3 mW; top 2.46% (open) | signoff-partition-3, 09d1c3f; signoff-top-full-1, bca3e5a |
| Static IR drop, 1.25 times shift power | 0.5% partition, 2.5% top | partition 0.238%; top 2.98% (open) | own-checks-trial, bca3e5a |
| DRC and LVS | clean | partition and top pass (stock marker classes only) | signoff-partition-3, 09d1c3f; signoff-top-full-1, bca3e5a |
| Equivalence, RTL match, gate simulation | proved, passes | partition and top pass | signoff-partition-3, 09d1c3f; signoff-top-full-1, bca3e5a |
| BIST of all 34 macros on the final netlist | passes | passes, and a stuck bit in one bank is reported | own-checks-trial, bca3e5a |
| Flat timing across the hierarchy | 0 ps or better | func: setup -18.5 ps (SS), hold -16.9 ps (FF); shift and capture: hold -424.8 ps (SS) (open) | own-checks-trial, bca3e5a |

The trial top and its own checks used the routed partition of the first
partition sign-off run (57182fd), not the one that now passes.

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
| `make own-checks` | Flat timing in every mode at both corners, SLVT share, utilization, BIST on the gate netlists and shift IR drop of the final layouts |

## Documents

The specification is in [doc/](doc/index.rst): the interface, the plan with
its floorplan and clocking, the review table, the slot lifecycle models and
the integration notes.
