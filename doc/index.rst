.. ==========================================================================
.. index.rst
.. Document list of Beaminster-ROB
.. ==========================================================================

==============================
Beaminster-ROB Documents
==============================

Beaminster-ROB is the key-switch reorder buffer of the CKKS accelerator,
built in ASAP7 at 1.06 GHz. Its documents are listed in the following table.

=================================== ===========================================
Document                            Contents
=================================== ===========================================
Beaminster-ROB Interface            Ports, registers and behaviour, enough to
                                    verify the block from
Beaminster-ROB Specification        Architecture, buffer depth, pipeline and
                                    latency, memories, clocking, scan,
                                    floorplan, clock tree, power grid and
                                    power estimate
Beaminster-ROB Integration Notes    Clocks, resets, pins and port budgets,
                                    AHB-Lite deviations, traffic rules, test
                                    mode, BIST, power and hand-off views
Beaminster-ROB Design Review        Failing cases found in the plan and the
                                    RTL, their fixes, and the runs and checks
                                    that cover them
Slot Lifecycle Model                Model checks of the slot lifecycle
=================================== ===========================================

The runs that decided a figure, such as the buffer depth and the first
placement, are recorded separately in the run records, whose list is titled
Runs.
