ECO 2: sticky hits-dropped bit on the routed eco1 revision
==========================================================

Run 13 is the ECO stage of revision eco (``make REV=eco eco final gds THREADS=8``) on the final database of revision
eco1 (run 12), so the last revision holds both changes.

What changed
------------

In the RTL (``eco/eco2_rtl.patch``), the core gains the sticky flop ``hits_dropped`` (set by the loader's overflow
strobe, cleared by command bit 1, the set winning, reset by the core reset) and its snapshot bit, and the register
file gains command bit 1 (``CTRL.CLEAR_DROPPED``) and answers a read of ``LOAD_STATUS`` through the counter read path.
That adds three flops. It also changes the next-state logic of 40 register-file flops: the APB state, the read data,
``pready`` and ``pslverr``, and the commit state with the transfer clock gate, because a commit written with
``CLEAR_DROPPED`` now waits for the command. ``eco/eco2.registers`` names all 43.

The read data's input cone is the register file's whole read mux, and synthesis rebuilt it differently from the one
in the database, so the stage copied 750 gates (21 of them onto spares of the register file group) and removed 1,138
old gates that drove nothing afterwards. The command bit took the spare flop ``spare_regs_sdfxtp_1_1`` of the register
file, which keeps its ``pclk`` leaf and its place in the scan chain. No ``clk`` spare flop lay within reach of the core
control registers, so ``hits_dropped`` and ``snapshot_dropped`` are new scan flops placed beside a flip-flop of an
existing ``clk`` leaf, on that leaf's net, and spliced into chain 5 (1,591 to 1,593 flops). No clock buffer was added.
``hits_dropped`` sits on ``clknet_leaf_125_clk`` beside ``cfg[313]`` and ``snapshot_dropped`` on the gated leaf of the
snapshot registers.

================================  ===============  =========================  ================  ==========
step                              setup (ns)       hold (ns)                  cells             router
================================  ===============  =========================  ================  ==========
eco1, extracted                   +0.63            +0.08
cones copied, global routes       -12.45           +0.08                      +750 / -1,138
after repair                      +0.62            +0.10                      +989 buffers,
                                                                              +77 hold buffers
final, extracted                  +0.63            +0.09                      +1,798 / -1,138   0 markers
sign-off (``--only``)             +0.808 (ss)      +0.080 (ff)
================================  ===============  =========================  ================  ==========

Sign-off figures of the ``--only`` run (equiv, rtl, frozen, placement, routing, antenna, slack, clocks, electrical,
goals): cells added 1,798, removed 1,138, resized 0, moved 0 (the goal allows 400), nets rerouted 4,467. Every check
passed but ``goals``, whose one failing item was the event rate, since the bench that gives its figure was not in the
list. The ``[frozen]`` table lists the spare flop and the three new flops under ``except``, since its clock-tree item
counts them as new sinks. The final netlist is proved equal to the patched RTL (``make REV=eco equiv-final``), and
every chain shifted a pattern through intact with the new length of chain 5. The whole sign-off of the revision is
part of the release run.

The change is large for three flops. Copying whole cones ties its cost to how synthesis rebuilt the read mux, and
matching the copied gates against the database by structure found only seven equal ones. A patch computed by
function, keeping the old mux and adding the new select at its output, would have been a few dozen cells, but no tool
here computes one, so this is listed as a weakness of the method rather than of the result.

What failed on the way
----------------------

* The first run placed every new cell at the register file's corner, and detailed routing ended with about 55,000
  violations. New cells are now spread over 20 um bins at half their area, placed by the median or the mean of their
  connections, whichever gives less wire. The router then ended with none.
* A clock gate's ``GATE`` pin was taken for its clock, so the transfer clock gate's enable was left unpatched. The
  sign-off ``equiv`` check then found 572 transfer registers different, and the project's own proof ran out of time.
* ``snapshot_dropped``, placed first at the mean of its data pins, lay far from its gated clock leaf and broke the
  clock slew limit (189 ps against 150 ps). New flops now stand beside a register of their leaf, and a spare flop serves
  only a register of its own clock.
* In run 13, ``hits_dropped`` took the leaf ``clknet_leaf_9_clk``, whose only load in eco1 is the configuration clock
  gate. The tree balances that leaf for the gated branch behind the gate, so the flop was clocked at 3.2 ns at the slow
  corner against about 4.2 ns for the registers around it, and the spread of clock arrival rose from 0.363 to 1.477
  ns (run 14). Its paths met timing. The stage had counted the clock gate among the registers whose leaf a new flop
  may share; it now takes flip-flops only. Rerun at commit bbc1ffa, the ``--only`` sign-off read a spread of 0.411
  ns, setup +0.814 ns and hold +0.082 ns, with 1,797 cells added, 1,138 removed, none moved and 4,494 nets rerouted.
  The whole sign-off of the release run (run 16, ``runs/release.rst``) gave the same figures and ``SIGNOFF PASS``.
