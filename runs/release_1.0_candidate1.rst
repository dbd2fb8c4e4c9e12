.. ------------------------------------------------------------------
..  release_1.0_candidate1.rst   First candidate of release 1.0
.. ------------------------------------------------------------------

==================================================
Release 1.0, first candidate: layout run 28
==================================================

Release 1.0 was cut on layout run 37 (run record "Release 1.0, layout run
37"). This record keeps its first candidate, which was not signed off.

The first candidate was layout run 28 at commit ``c5aa61c``, built from a clean
checkout by ``make signoff`` (record ``signoff_run28.rst``). It is **not
signed off**: the sign-off verdict is SIGNOFF FAIL, so ``signoff run
--release`` was not run. Every check's result and the own checks' figures
are in that record. The open items, each listed in ``signoff/pending`` with
its cause, are the following.

=================================  =====================================
Item                               Figure on run 28
=================================  =====================================
func setup at SS                   -0.6 ps on desc_data[24] to an intake
                                   FIFO word
data slew at SS                    three pins, worst 0.170 ns (0.15)
port buffer                        seg_tready meets logic unbuffered
static IR, heavy window            VDD 2.53 % (2.4 %)
clock-pin slew at TT, test modes   64.5 ps (60 ps) on the phase counter
sign-off record                    runs/signoff.csv holds run 16's
                                   figures
=================================  =====================================

1 Views
=======

The views were written by ``make views`` in the same checkout and read back
once (``views-lef``, ``views-liberty``, ``views-sdc`` and ``views-scan``
passed; ``views-ir`` reported the heavy window's VDD drop at 1.25 times
the load, 3.16 % against its 3 %). The following table lists them with
their sizes.

=========================  ============  ==========================================
View                       Bytes         Contents
=========================  ============  ==========================================
txe.gds                    179,411,704   merged layout, SRAMs as LEF outlines
txe.v                      28,328,567    netlist
txe_pg.v                   40,533,659    netlist with supply connections
txe_func.sdc               786,788       stand-alone func constraints
txe_shift.sdc              863,263       stand-alone shift constraints
txe_capture.sdc            794,586       stand-alone capture constraints
txe.lef                    297,066       abstract
txe_ss.lib                 4,332,479     timing model at SS (estimate)
txe_tt.lib                 4,315,819     timing model at TT (estimate)
txe_ff.lib                 4,318,420     timing model at FF (estimate)
txe_ss.spef                192,290,642   parasitics at SS
txe_tt.spef                192,290,720   parasitics at TT
txe_ff.spef                192,290,715   parasitics at FF
txe_scan_chains.txt        1,632,557     16 chain definitions and test rules
txe_model_timing.txt       7,047         the models' readback against the block
ir/                        52 kB         IR maps and report lines
=========================  ============  ==========================================

The views are build outputs and are not committed; ``make signoff`` or
``make views`` on the commit above writes them again.
