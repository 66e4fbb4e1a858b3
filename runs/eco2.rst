ECO 2: sticky hits-dropped bit, metal-only on the routed eco1 revision
======================================================================

This record is of release 1.1. Run 17 (``runs/release.rst``, commit bd5e588) made the ECO stage of revision eco
(``make REV=eco eco final``) on the final database of revision eco1 of the same run, so the last revision holds both
changes. Release 1.0 made this change with 1,797 cells added and 1,138 removed (run 16); its record is in the history
of this file.

What changed in the RTL
-----------------------

The patch (``eco/eco2_rtl.patch``) was rewritten for 1.1 so that it changes the least logic:

* The core gains the sticky flop ``hits_dropped``, set by the loader's overflow strobe, cleared by command bit 1
  (``CLEAR_DROPPED``), the set winning, and reset by the core reset, as in 1.0.
* The register file gains command bit 1, loaded from ``apb_pwdata[2]`` with the command word, and asks for the command
  when a write to ``CTRL`` has ``CLEAR`` or ``CLEAR_DROPPED`` set.
* A read of ``LOAD_STATUS`` is a plain register read of the bit through a two-flop synchronizer without reset, like
  that of the core's live flag. In 1.0 it ran through the counter snapshot, and that path changed the next state of 40
  register-file flops: the APB state, the read data, ``apb_pready``, ``apb_pslverr`` and the commit state with the
  transfer clock gate. Now only read data bit 0 changes, besides the four new flops.

One outcome changes with this: a read of ``LOAD_STATUS`` never fails, and returns 0 while the core is in reset, where
1.0 ended it with ``apb_pslverr``. It returns the bit as the synchronizer took it three ``pclk`` edges before the
read's first access edge. The specification, ``doc/interface.rst`` (its ``LOAD_STATUS`` rows and the table of a drop
against a read), the model and the eco bench changed with it. The bench's directed cases of 1.0 on the snapshot read
were replaced by ones on the synchronized read: the read swept against a drop at five ``clk`` phases (a word moved at
``clk`` edge -13 or earlier reads 1, -12 either, -11 or later 0), against a core reset, and right after
``CLEAR_DROPPED``, each checked as a one-cycle read with no error. A ``hits_overflow`` read is swept against a drop as
well, which the review of 1.0 had left open (``doc/design_review.rst``).

What changed in the layout
--------------------------

The layout patch (``eco/eco2.layout``) keeps every old gate and takes 18 spares of the control groups at the south
edge, where the register file and the core control lie:

==============================  =================================================================================
function                        spares
==============================  =================================================================================
sticky flop and its next state  ``sdfrtp_1`` of the ``clk`` group r00c10_core, on the reset of the command
                                acknowledge; ``nand4b_1`` and ``a21o_1`` of r00c11_regs (keep while no clear is
                                taken, or set by the overflow strobe)
command bit 1                   ``sdfxtp_1`` of the ``pclk`` group r00c11_regs and a ``mux2_1`` that loads
                                ``apb_pwdata[2]`` where command bit 0 loads
command request                 ``or2_1`` of r00c10_regs (``apb_pwdata[1]`` or ``apb_pwdata[2]``), which takes the
                                place of ``apb_pwdata[1]`` at the inputs of the command request's logic
synchronizer                    two ``sdfxtp_1`` of the ``pclk`` group r00c10_regs
read decode and read data       ``or4_1`` two, ``nand4_1`` and ``or3_1`` of the groups of tile r00c05 beside the
                                address buffers (word 41, write low, select high); three ``buf_4`` through r00c05,
                                r00c07 and r00c08; ``or3_1`` (APB state not idle), ``nor2_1`` and ``a21o_1`` of
                                r00c10_regs, whose output takes the place of the old next value at read data bit 0
==============================  =================================================================================

Two input pins move: the read data flop's ``D`` onto the new term, and the command request logic's ``apb_pwdata[1]``
inputs onto the ``or2_1``. The spare flops keep their leaf of the clock tree and their place in the scan chains, so
the chain lengths stay those of the base. No cell is added, removed, resized or moved.

=============================================  ==================  =================  ===================
step (run 17)                                  setup, ss (ns)      hold, ff (ns)      cells
=============================================  ==================  =================  ===================
eco1, extracted (flow)                         +0.44               +0.08
spares connected, global routes (flow)         +0.48               +0.10              18 spares taken
final, extracted (flow)                        +0.44               +0.08              0 added, 0 removed
worst path through the ECO's nets (flow)       +5.85               +0.33
eco1, sign-off                                 +0.584              +0.087
eco, sign-off                                  +0.584              +0.087             0 added, removed,
                                                                                      resized, moved
=============================================  ==================  =================  ===================

The ECO's paths have several nanoseconds to spare: read data bit 0 +5.85 ns against the APB port budget, the sticky
flop's next state +7.97 ns in ``clk``, and hold +0.33 ns at command bit 1. The slowest transition on its nets is 0.71
ns, at the three old inputs that the ``or2_1`` now drives, under the 0.75 ns limit.

The stage rerouted 51 nets, and the router ended with no violation; three antenna violations of the new wires were
cured with bridges. The final netlist is proved equal to the patched RTL (``make REV=eco equiv-final``), every chain
shifted a pattern through intact with the base's lengths, and the revision's whole sign-off in run 17 gave ``SIGNOFF
PASS`` with its seven goals met: cells added, removed, resized and moved all 0, and 51 nets rerouted by sign-off's
count against eco1. The wire length grew by 6.8 mm, from 4.906 to 4.913 m. Its configuration lists the two new
crossings, the synchronizer and the command bit qualified by the command request, with their reasons.

What failed on the way
----------------------

* With the 1.0 patch, the change could not be made on spares: copying the read data's input cone brought in the whole
  read mux as synthesis rebuilt it, and no ``clk`` spare flop lay within reach of the core control. The RTL patch was
  rewritten as above, and the spare plan puts ``clk`` and ``pclk`` flops with and without reset into the control
  groups.
* The word decode first took spares of several groups along the south edge, with the twelve address and control nets
  running to each. It now stands in the groups beside the address buffers, and three buffers carry its one output to
  the read data.
