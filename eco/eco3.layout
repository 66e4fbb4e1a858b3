# Late change 3, metal-only on the grade: no spare is taken yet, so the stage routes the start database as it is.
#
# cell SPARE PIN=NET...   takes a spare into use; an output pin names the net it drives
# pin CELL/PIN NET        moves an input pin onto a net
# pins NET - CELL... NET  moves the logic inputs that NET feeds through buffers and pairs of inverters, but for
#                         those of the cells named
# A net is a pin of the start database (a register by its RTL name, and PIN> for the cell that drives that pin's
# net), a net that this file names, tie0 or tie1 of the spare's group, or port:NAME behind its input buffer. A ~ in
# front takes the copy of that net, behind buffers or pairs of inverters, whose driver reaches the spare best.
# Written by flow/eco_spares.py, which holds the logic and chose the spares on the start database.
