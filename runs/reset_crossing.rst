The raw reset at a clock gate's enable
======================================

The second whole sign-off, on the layout of the changed RTL (run 8), failed the crossing check, which had passed on
run 7::

    FAIL  crossings    7 of 8 items passed
        fail reset/rst_n: rst_n reaches u_core_ctrl.u_cfg_gate.u_cell.GATE, which is no flip-flop

The configuration gate in ``core_ctrl`` opens while its reset is low (``apply | !rst_n``), and that reset is the
output of ``u_core_reset_sync``, which passes the raw ``rst_n`` only while ``test_mode`` is high. Synthesis of the
changed RTL folded the synchronizer's test mux into the enable logic::

    sky130_fd_sc_hd__a21oi_1 _32994_ (.A1(\u_core_reset_sync.u_release.q ), .A2(rst_n), .B1(_03442_), ...

In functional mode the gate still reads the synchronized reset alone, but the pin now reaches the enable through a
gate that case analysis on ``test_mode`` cannot close, so the structure no longer shows the synchronizer. The layout
kept that structure as it was.

The synthesis script now keeps the two synchronized resets (``u_core_reset_sync.rst_n_out`` and
``u_apb_reset_sync.rst_n_out``) as nets of their own, so no logic is merged across them. In the new netlist
``rst_n`` and ``presetn`` reach only their synchronizer's two flops and its test mux. The run was stopped and the
block built again from synthesis (run 9).

The whole sign-off of run 9 passed every check (``SIGNOFF PASS``, 29 checks, 50 minutes on eight cores), and its
figures are recorded in ``runs/signoff.csv``:

=====================  =============================================================================
figure                 value
=====================  =============================================================================
setup slack            +0.824 ns (func and shift, slow corner)
hold slack             +0.079 ns (fast corner)
clock                  skew 0.363 ns, latency 4.32 ns at the slow corner, slew 108 ps
power                  129.7 mW on the workload, of which 86.0 mW in the SRAMs
static drop            0.45% (8.1 mV), every second met5 strap fed at both edges
routing                4.85 m of signal wire, no router violation, no DRC marker, LVS clean
area                   677,685 um2 of cells, 47.4% utilization
=====================  =============================================================================

The SRAM clock pins of port 1, which time the lanes' half-cycle return, lie within -0.06 and +0.04 ns of the
lanes' mean clock arrival at the slow corner (``6_final_clock.rpt``), and the worst return path from a bank to a
lane kept 2.49 ns of slack in the flow's own timing on extracted parasitics, and the lanes' address paths into
the banks 6.27 ns.
