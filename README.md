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

The routed top of the twelfth release build (release-12) is shown above
without its M8 and M9 straps (`scripts/top_picture.py`): the four
partitions in a 2 x 2 array, the spine with the tables, hub and egress FIFO
between them, and the west and east arms to the ingress and egress pins,
under the M7 straps.

## Status

The design is **not signed off** at the current commit. Release-14, one
`make signoff` from an empty folder at 46cfcdd (runs/release_14.rst),
built both levels with the flow and design of the current commit:

* `rob_partition`: SIGNOFF PASS (29 passed): setup +16.4 ps at SS, hold
  +5.5 ps at FF, clock slew 57.3 ps at TT against 60 ps.
* `rob_top`: SIGNOFF FAIL on slack, electrical and record. The ECO's
  first round mended every timing and slew miss but left one router short
  on M6 at `u_partition2`'s east edge (`partition_out_data[1270]`), so
  the finish stage took the route stage's database, and the sign-off
  judged that: setup -10.1 ps at SS on 17 ingress stall registers, hold
  -39.0 ps at FF in shift and capture on one endpoint, one slew pin at
  SS (`place3095/A`, 0.3335 ns against 0.32 ns), and the recorded hold
  slack. `signoff/pending` lists these four items with their figures:
  `rob_top:slack`, `rob_top:electrical:slew/*/SS`,
  `rob_top:record:hold_slack_ns` and the own check `flat_timing`.
* The build made elsewhere at 57fc543 failed the top's slew at SS on two
  pins (worst `u_egress_fifo/place3438/A` 0.3289 ns) and its record of
  cell area (7,632 against 7,464.6 um2). Release-14's layout does not
  have those pins, so their fix is not shown; its cell area record passed
  (7,583.6 against 7,464.6 um2).
* Release-12 (84f614c, runs/release_12.rst) is the last build signed off
  at both levels, here; that sign-off holds for its own build only.
* The top's rows of runs/signoff.csv are older than release-12 (cell area
  7,464.6 um2); no build of the current top has passed to record them
  again.

Known weaknesses: each ECO round routes every signal net again, which
moves slack on untouched paths by a few picoseconds, so a build's top
margin depends on its route; the mend stage closes only hold misses, and
passes a database with a setup or slew miss on unchanged. Where the ECO
cannot read a net's new global route (RSZ-0074, met on
`u_test_clocking/_00_` in release-13, cause not traced), its late slew
repair reads placement estimates for the nets it changed (FLW-0114). The top's detailed
routing is not shown to repeat across build folders: two builds of
f4687c4 in folders whose paths differ in length routed the top
differently from the detailed router's first optimization iteration on
(runs/release_13.rst section 3), while two builds of 46cfcdd wrote the
same routed top (runs/release_14.rst section 2); the cause inside the
router was not traced. The top's ECO can leave a router short where a
net's M4 partition pin sits between M6 pins at the partition's edge
(release-14, and release-7 before it); its marker passes do not clear
it, and the finish stage then falls back to the route stage's database. The partition's GDS carries the time in
its header, so a rebuild of the partition in a used folder reruns every
top stage. The crossing check takes the fabric reset's assertion into the
AHB slave and the bridge's fabric half on its written reason, without
verifying it. The bench has no gate delays, so it cannot reach a fall in
the last 1 ns before a `fabric_clk` edge, which may act one edge later,
and for `CONTROL` it cannot tell a cut write performed from one dropped.
The reference model cannot show the raised-count case of the slot check
(it passes there before and after the mend, because the model releases a
slot at its last limb), and the slot lifecycle models give each digit one
limb count.

## Releases

Release 1.4 is commit 84f614c, built by run release-12 and signed off at
both levels, also with `signoff run --release` on the same build after the
make (runs/release_12.rst). That sign-off holds for release-12's build
only: a build of 57fc543, which has the same flow, in another folder
failed the top's slew and area record (Status). Release-14
(runs/release_14.rst) and release-13 (runs/release_13.rst) are not
releases: release-14's top failed its sign-off, and release-13's stopped
in the ECO.
Release-11 (runs/release_11.rst) and
release-10 (runs/release_10.rst) are not releases: their tops are not
signed off.

Release 1.3 is commit 10a1c80, built by run release-9: one `make signoff`
from an empty folder on a clean clone, with the hand-off views, the
hand-off SDC and both simulations on the hand-off netlists
(runs/release_9.rst). It is not signed off. Both levels read SIGNOFF PASS,
also with `signoff run --release` after the make, but two of the project's
own checks miss: flat func hold at FF (-2.1 ps on 14 ingress skid
registers) and the flat clock tree at SS (607.6 ps, skew 104.2 ps). It also
has the fabric reset fault of review case R23. Release-8 (runs/release_8.rst)
and release-7 (runs/release_7.rst) are not releases: their tops are not
signed off.

Release 1.2 is commit aee052f, built by run release-6 (runs/release_6.rst)
and signed off at both levels, but it has the slot check fault and its IR
sign-off assumed twice the bumps that a 50 um pitch gives.

Release 1.1 is commit 0316815, built by run release-3 (runs/release_3.rst);
its top is not signed off. Release-4 (runs/release_4.rst) and release-5
(runs/release_5.rst) are not releases: each was carried on at a second
commit from the top's ECO on. Release 1.0 is commit ecaeeda, built from an
empty folder at 3d8d01f and finished at d5a1b60 (runs/release.rst, run
release-1). Release-2 (runs/release_2.rst) took two passes on one folder.

## RTL freeze

The RTL is frozen at the content of `rtl/` in commit 55e9c87, with only
the changes listed in the following table, each with its reason.

| Change | Reason |
|---|---|
| Lookup read data of both tables registered in the table wrapper, two more lookup stages (review case R19) | The descriptor read data passed about 11 gate levels into the stall registers of `ingress_distribute` before any register |
| A table access while `test_mode` is high ends with ERROR from `ahb_slave` (review case R22) | Such an access was never answered, and the interface calls for ERROR |
| `descriptor_table` and `schedule_table` folded into one wrapper, `table_ram` | The two wrappers differed only in width |
| Fault injection of the three macro models moved into `rtl/macros/macro_fault.vh` | The three models repeated the same code |
| A tile joins the digit on its slot only if its limb is below the claim's limb count, which `scoreboard` now brings to `ingress_distribute`; every other tile is range-checked against its own lookup | A schedule rewrite while its digit held the slot hung the ingress (count grown) or discarded the rest of the claimed digit (count shrunk) |
| The fabric domain's reset is asserted at the fall of `fabric_rst_n` (the pin ANDed with its synchronized copy in `reset_sync`) and released through the synchronizer (review case R23) | The slave took write data and raised a bridge request for two cycles after the fall, so a write cut by a fabric reset could be performed with data driven by the master in reset |

The outlines are listed in the following table, with the utilization of
the release-12 layouts (own checks of release-12).

| Level | Die width (um) | Die height (um) | Die area (um2) | Utilization |
|---|---|---|---|---|
| `rob_top` | 301.968 | 251.64 | 75,987 | 32.0% of the free area |
| `rob_partition` | 111.51 | 111.51 | 12,434.5 | 55.3% of the core |

## Targets and results

Every figure below comes from run release-12 (84f614c,
runs/release_12.rst): the sign-off runs release-12-partition and
release-12-top, and the project's own checks of the same build. That is
the last build signed off; none of the figures is of the current flow,
whose changes (the flow's own mirroring and the ECO's handling of
RSZ-0074) move the layout. Runs are described in [runs/](runs/index.rst).

| Target | Specification | Measured |
|---|---|---|
| Ingress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 |
| Egress rate, four-limb digits | 15.9 residues/cycle or more | 16.0 |
| Release latency without contention | 20 cycles or fewer | 18 |
| Mutants, top (all, control) | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 |
| Mutants, partition (all, control) | 26 of 30 and 14 of 20, 85% of all at a release | 27 of 30, 19 of 20, by its own bench |
| Coverage, top (lines, branches) | 90%, 90% | 98.1%, 97.9% |
| Coverage, partition (lines, branches) | 90%, 90% | 100%, 100% |
| Partition size | about 22,000 instances | 20,373 at synthesis, 23,011 placed |
| Top size of its own | 28,000 at synthesis at most | 26,011 at synthesis, 42,577 placed |
| Partition setup and hold, every mode, SS and FF | 0 ps or better | setup +12.5 ps (SS), hold +5.0 ps (FF) |
| Top setup and hold, every mode, SS and FF | 0 ps or better | setup +12.8 ps (SS, `descriptor_data[10]_reg` into `u_ingress_distribute/port_stall[5]_reg`), hold +1.0 ps (FF, func, `u_partition2/out_data[277]` into `u_egress_merge/merge_low_data[277]_reg`) |
| Port budgets in the constraints | the specification's, half the period where none is given | partition and top pass |
| Slew, capacitance, fanout | Liberty's and the constraints' limits | partition passes; top passes, worst slew 0.3023 ns at SS (`u_egress_fifo/place3301/A`) against 0.32 ns |
| Port register skew | 5% of the period (47 ps) | top 36.4 ps at SS, partition 11.6 ps |
| Routing, LVS, parasitics | no overflow, no DRC marker, no open | partition and top pass |
| Insertion delay and skew, flat | 600 ps, 100 ps | SS: 500.5 to 594.3 ps, skew 93.7 ps; FF: 292.2 to 370.7 ps, skew 78.5 ps |
| SLVT share | 25% of cells at most | 0% SLVT, 6.0% LVT of 134,621 cells |
| Scan chains | 48, balanced within 5% | 48 chains of 849 to 851 flops with 48 lockup latches, shift simulation of 979 shifts with no failure |
| Static IR drop, workload | 0.4% partition, 2.0% top | partition 0.258% at 23.9 mW; top 1.427% (VSS) at 128.9 mW, from one 50 um bump array shared by both rails |
| Static IR drop, 1.25 times shift power | 0.5% partition, 2.5% top | partition 0.238%; top 1.139% (VSS), 1.089% (VDD) |
| DRC and LVS | clean | pass at both levels |
| Floorplan: pin sides, channels, utilization | pins on their edges, plain channels 12 um at most | pass at both levels; 0 of 1,252 top pins off their edge, no plain channel (every gap holds top logic) |
| Equivalence, RTL match, gate simulation | proved, passes | partition and top pass |
| BIST of all 34 macros on the final netlist | passes | passes in 2,574 core cycles, and a stuck bit in one bank is reported |
| Flat timing across the hierarchy | 0 ps or better | func: setup +12.5 ps (SS), hold +2.4 ps (FF); shift and capture: hold +3.5 ps (FF) |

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
partition's flow through placement with the constraint and floorplan
checks, the check that the top's sign-off supply sources follow its bump
array (`scripts/bump_sources.py --check`), and the early sign-off of both
levels. Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlists of both levels |
| `make place-rob_partition`, `make place-rob_top` | Placed databases under `build/<level>/` |
| `make model` | The slot lifecycle models (outside CI, needs Rumur) |
| `make function` | The bench under `signoff` at both levels |
| `make final-views-rob_partition` | The routed partition, its GDS and hand-off views |
| `make eco-rob_partition`, `make eco-rob_top` | The ECO stage on the routed database, `8_eco.odb`, which repairs slew again on its own global route before detailed routing |
| `make mend-rob_partition`, `make mend-rob_top` | The mend stage on the ECO's database, `8_mend.odb`: delay cells for the hold misses that the ECO leaves, with only their nets routed again, or the ECO's database passed on; the finish stage takes it only if it leaves no worse miss than the ECO found, no more slew misses and no routing marker |
| `make signoff` | Both levels rebuilt to GDS, the sign-off command on each, the hand-off views with their simulations, and the project's own checks |
| `make views` | Hand-off views of both levels under `build/views/`, from the final databases, with each SDC read back |
| `make views-sim` | Scan shift and BIST simulations on the hand-off netlists |
| `make own-checks` | Flat timing in every mode at both corners, SLVT share, utilization, BIST on the gate netlists, shift IR drop and the floorplan check (pin sides, channels, macro places) of the final layouts |
| `make count-cells` | Placed cells of both levels by unit and class, and the paths that carry hold buffers |

## Documents

The specification is in [doc/](doc/index.rst): the interface, the plan with
its floorplan and clocking, the review table, the slot lifecycle models and
the integration notes.
