ECO 1: wide-curvature tolerance, metal-only on the routed base
==============================================================

This record is of release 1.1. Run 17 (``runs/release.rst``, commit bd5e588) made the ECO stage of revision eco1
(``make REV=eco1 eco final``) on the final database of its own base layout, which holds the spare plan of
``doc/floorplan.rst``. Release 1.0 made the same change with 230 new cells (run 16); its record is in the history of
this file.

What changed
------------

The RTL patch (``eco/eco1_rtl.patch``) is that of release 1.0: each lane loads its per-candidate tolerance register
``pred_tol`` with ``tol_search`` shifted up one place when ``|c| > 32``, and with ``tol_search`` as before otherwise.
The register was made one bit wider than the field at RTL freeze, so no register is added and the bench, model and
interface of 1.0 stand.

The layout patch (``eco/eco1.layout``, written by ``flow/eco_spares.py``) keeps the old load logic and adds the new
terms at its inputs. In each lane:

* a magnitude compare on the curvature register ``pred_c`` (three ``nand4_1``, two ``or3_1``, four ``or4_1``, an
  ``o21a_1``, and a ``mux2_1`` that picks the positive or negative test by the sign bit) gives ``wide``, in the lane
  spare groups of tiles r03c04 and r02c04, beside the curvature registers;
* three ``buf_4`` carry ``wide`` about 1 mm north to the tolerance registers, in tiles r03c03, r05c03 and r07c03
  (lanes 0 and 2) or r03c04, r04c04 and r06c04 (lane 1);
* a ``mux2_1`` in front of each bit's load gate (input ``B2`` of the ``a22o`` ahead of ``pred_tol[i]``, bits 0 to
  11) takes the next lower bit while ``wide`` is set, and an ``and3_1`` with a ``mux2_1`` sets bit 12, which the base
  loads with 0, in the groups of tiles r07c02, r07c03, r07c04 and r08c03.

Two ``buf_4`` carry tolerance bits 0 and 9, whose nets lanes 0 and 2 share, to the muxes of both. The patch takes 86
spares: 42 ``mux2_1``, 12 ``or4_1``, 9 ``nand4_1``, 6 ``or3_1``, 3 ``o21a_1``, 3 ``and3_1`` and 11 ``buf_4``, and moves
39 load-gate inputs (13 a lane) onto the muxes. No cell is added, removed, resized or moved. Tile rNNcMM is row NN and
column MM of the 240 um grid counted from the core's south-west corner.

============================================  ==================  =================  ===================
step (run 17)                                 setup, ss (ns)      hold, ff (ns)      cells
============================================  ==================  =================  ===================
base, extracted (flow)                        +0.44               +0.08
spares connected, global routes (flow)        +0.48               +0.10              86 spares taken
final, extracted (flow)                       +0.44               +0.08              0 added, 0 removed
worst path through the ECO's nets (flow)      +2.62               +0.36
base, sign-off                                +0.584              +0.087
eco1, sign-off                                +0.584              +0.087             0 added, removed,
                                                                                     resized, moved
============================================  ==================  =================  ===================

The worst path through the new logic runs from ``pred_c[6]`` of lane 2 through two ``or4_1``, the sign mux, the three
relay buffers and the bit's mux into ``pred_tol[8]``, 13.05 ns after the edge against 15.66 required. The slowest
input transition on the ECO's nets is 0.69 ns (``or3_1`` input of lane 0), under the 0.75 ns limit, and the muxes'
select inputs see 0.59 ns. The worst path of the block is the triplet former's of the base (``runs/spares.rst``),
which the ECO does not touch, so the block's slack is unchanged.

The stage rerouted 189 nets, and the router ended with no violation. 13 antenna violations of the new wires were cured
with metal bridges alone. The final netlist is proved equal to the patched RTL (``make REV=eco1 equiv-final``), the
shift simulation passed with the base's chain lengths, and the revision's whole sign-off in run 17 gave ``SIGNOFF
PASS`` with its seven goals met: cells added, removed, resized and moved all 0, and 225 nets rerouted by sign-off's
count, which compares each net's wires with those of the base. The wire length grew by 15.5 mm, from 4.891 to 4.906 m.

What failed on the way
----------------------

* With release 1.0's spare plan, one gate of 136 went onto a spare: the lane groups lay about 450 um from both the
  curvature and the tolerance registers. The grid of ``doc/floorplan.rst`` puts a group within 250 um of every
  register.
* Compare gates taken straight onto the curvature registers' own outputs loaded a weak flop and long wires. Each net
  is now taken from the copy, behind buffers or pairs of inverters, whose driver reaches the spare best (``~`` in the
  patch).
* The tie nets of the spare groups are ``dont_touch``, so the first connections were refused. The stage lifts it while
  it moves a pin and sets it again afterwards.
* The router's antenna repair first inserted diodes, which are new cells. A metal-only stage now cures antennas with
  bridges alone.
* The resolver read a trailing ``D>`` (the cell that drives a pin's net) as a pin name, so a ``pins`` line's list of
  cells to leave out did not match. It was corrected before the patch was written.
