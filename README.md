# Beaminster-ROB

Beaminster-ROB is the key-switch reorder buffer of a CKKS accelerator. It
takes residues limb-major from the NTT unit, 512 bits a cycle, and hands them
to basis extension digit-major, holding up to eight partial digit tiles until
every limb of a digit has arrived. It is implemented in ASAP7 at 1.06 GHz
(941 ps) as four identical hardened partitions (`rob_partition`, eight
`fakeregfile_128x64` banks each) under a top (`rob_top`, with the limb
descriptor table in `fakeram7_256x32` and the digit schedule in
`fakeram_256x64`), with staggered-clock scan.

![Placed top](runs/rob_top_place.png)

The placed top is shown above: the four partitions in a 2 x 2 array, the
spine with the tables and hub between them, and the west and east arms to the
ingress and egress pins.

The design is **not signed off**. The RTL, testbench and flow through
placement exist for both levels, and the partition has been routed to GDS
and judged by the sign-off command, where it misses setup by 25.6 ps and
two electrical items. The top's global route does not converge and the
flat clock insertion delay misses its limit. `signoff/pending` lists every
open item.

## Targets and results

Each figure names the run that made it and the commit it ran on. Runs are
described in [runs/](runs/index.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed setup (partition) | 941 ps, WNS no worse than -47 ps before CTS | WNS +47.2 ps, TNS 0 | place-rob_partition-1, f12b07b |
| Core clock, placed setup (top) | 941 ps, WNS no worse than -47 ps before CTS | WNS +8.1 ps, TNS 0 | place-rob_top-2, 39c3971 |
| Ingress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 | bench workload, 22f7b2f |
| Egress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 | bench workload, 22f7b2f |
| Release latency without contention | 20 cycles or fewer | 16 | bench workload, 22f7b2f |
| Mutants, top (all, control) | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 (open) | function, 22f7b2f |
| Mutants, partition (all, control) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | function, 1d06c45 |
| Coverage, top (lines, branches) | 90%, 90% | 97.4%, 96.1% | function, 7d4316d |
| Coverage, partition (lines, branches) | 90%, 90% | 100%, 100% | function, 1d06c45 |
| Partition size | about 22,000 instances | 22,098 at synthesis, 22,215 placed | synth depth study, place-rob_partition-1 |
| Top size of its own | about 14,000 planned, 28,000 limit | 23,888 at synthesis, 25,869 placed | place-rob_top-2, 39c3971 |
| Partition utilization | 54% starting | 55% placed | place-rob_partition-1 |
| Setup and hold, partition, sign-off | 0 ps or better | setup -25.6 ps (10 endpoints), hold +3.8 ps | signoff-partition-1, 57182fd |
| Routing | no overflow, no DRC marker | partition 0 overflow, 0 router violations; top global route 1,675 overflows, not converged | signoff-partition-1, 57182fd; backend-top-1, c5ea584 |
| Setup and hold in every mode, both corners | met | not run | open |
| Insertion delay and skew | 600 ps, 100 ps | flat: 554 to 708 ps, 154 ps skew at the slow corner (top before routing); partition alone 353 ps mean, 81 ps skew | backend-top-1, c5ea584; signoff-partition-1, 57182fd |
| SLVT share | 25% of cells at most | 0% at synthesis | synth, 4f4a2ce |
| Scan chains | 48, balanced within 5% | 48 chains of 827 or 828 flops (0.12% spread), 48 lockup latches, shift simulation passes | scan-1, f730eb1 |
| Static IR drop | 0.4% partition, 2.0% top | partition 0.277% at 16.4 mW; top not run | signoff-partition-1, 57182fd |
| DRC and LVS | clean | partition pass (stock marker classes only); top not run | signoff-partition-1, 57182fd |
| Equivalence, RTL match, gate simulation | proved, passes | partition pass | signoff-partition-1, 57182fd; gate simulation rerun, 6565037 |

## Tools

The project needs these installed tools: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, Rumur (for `make model` only), Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
The machine's `signoff` command is the project's sign-off: only its SIGNOFF
PASS signs a level off.

## Use

The test command, which CI runs, is:

    make test

It runs the bench under `signoff` at both levels, the model's tests, the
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

## Documents

The specification is in [doc/](doc/index.rst): the interface, the plan with
its floorplan and clocking, the review table, the slot lifecycle models and
the integration notes.
