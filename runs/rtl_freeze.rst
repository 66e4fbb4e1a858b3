RTL freeze and outline
======================

The RTL is frozen at commit e801dcb. From here on an RTL change needs a reason from a report, a review or a failing
test, and the outline below is fixed.

The outline comes from the specification's starting utilization of 44%, counted as standard cells and macros over
the core area on the scan netlist as it enters floorplanning, and an aspect of about 1.5 to 1:

==========================  =====================
figure                      value
==========================  =====================
cells of the scan netlist   533,586 um2
nine macros                 1,997,891 um2
core                        2,938.02 x 1,958.40 um (5,753,822 um2)
die                         2,958.26 x 1,980.16 um (5,857,827 um2)
utilization at floorplan    44.00%
aspect                      1.500
==========================  =====================

The flow now takes this core size as a setting (``CORE_SIZE``) instead of computing it from each netlist. After taps,
repair, the clock tree and port buffers, the whole sign-off run on the frozen RTL measured 47.4% (cells, taps and
macros over the core) and 677,685 um2 of cell area.

At the freeze the bench's nine runs pass with 98.4% of lines and 96.9% of branches covered, and the mutant check
catches 28 of 30 mutants over all modules and 19 of 20 in control logic. Coverage joins the CI run from this commit.
