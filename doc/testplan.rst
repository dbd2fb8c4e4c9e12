=======================
Rosefish-TXE Test Plan
=======================

Rosefish-TXE is verified at its ports by one self-checking testbench,
``txe_tb``, against a reference model written from the Rosefish-TXE Interface
Specification alone. The bench sees nothing inside the design, instantiates
it once with its default parameters, and takes no field position from the
RTL package, so a field placed wrongly in the RTL shows as a mismatch. It
runs in Verilator, which sign-off uses, and in the project's four-state
simulator. Section numbers below refer to the Interface Specification.

1 Testbench
===========

1.1 Structure
-------------

The bench is built from the parts in the following table. Sources drive on
the falling clock edge and monitors sample on the rising edge, so no drive
races a sample in either simulator.

======================== ============================================================ ==============================================================
Draw    Mutant                                                       Why no run sees it
======= ============================================================ ==============================================================
all 1   a clock gate's test enable stuck at 1 (intake CTX flag gate) the gated registers reload their own values
all 9   an SRAM wrapper's chip enable stuck at 1                     an extra read leaves the macro and its users unchanged
all 12  the shift-phase counter's clear condition stuck at 1         scan_en is 0 in every run; the scan shift simulation covers it
all 21  a FRAG macro's drain enable stuck at 1                       extra reads, as for mutant 9
ctl 90  a group's phase bit inverted in a test enable                scan_en is 0 in every run
ctl 108 the shift term of a functional enable stuck at 1             scan_en is 0 in every run
======= ============================================================ ==============================================================
