# Release 1.3 mapped by hand onto spare group 23 of release 1.2's top
# Each entry is instance, pin and the net it is moved to. Nets that start with eco_ are new. Inputs of the used
# spares that the mapping does not name stay on the group's tie nets.

# Read-only write decode
# The patched RTL ORs hwrite & (word 0, 9 or 10) into the illegal-transfer term. The three word compares are
# the D inputs of read_select[0], [8] and [9], and at most one of them is 1, so an XOR serves as their OR.
# The term is ORed into input D of the NOR4 of the size and alignment checks (_05334_, 290 um away), whose
# output legal then feeds access_valid and the ERROR response registers as before. Input D was _00924_, an
# inverter's output, which an inverter of the group turns back for the AOI21. Bringing legal itself to the
# group instead left its weak NOR4 driving the hop at 1.203 ns of slew against 1.2 ns.
set eco_connections {
  spare_23_nor2   A  _00014_
  spare_23_nor2   B  _00015_
  spare_23_nor2   Y  eco_tiles_or_parity_n
  spare_23_inv_b  A  eco_tiles_or_parity_n
  spare_23_inv_b  Y  eco_tiles_or_parity
  spare_23_xor2   A  _00006_
  spare_23_xor2   B  eco_tiles_or_parity
  spare_23_xor2   X  eco_read_only_word
  spare_23_nand2  A  net6852
  spare_23_nand2  B  eco_read_only_word
  spare_23_nand2  Y  eco_read_only_write_n
  spare_23_inv_a  A  _00924_
  spare_23_inv_a  Y  eco_word_size
  spare_23_aoi21  A1 eco_word_size
  spare_23_aoi21  A2 eco_read_only_write_n
  spare_23_aoi21  Y  eco_illegal_size_or_write
  _05334_         D  eco_illegal_size_or_write
}

# ID at revision 2
# ID enters ahb_hrdata after the read-select registers. Bit 0 loses its term, the B1 input of a21oi _06429_
# that read_select[0] drives through fanout10179, which goes to the group's spare tie-low net. Bit 1 gains it
# on the C input of the NAND4 in front of its output buffer, the input with the most setup slack in run 42
# (3.47 ns against 1.97 ns on A), through the spare multiplexer, whose A1 stays on its tie-low net.
lappend eco_connections \
  _06429_         B1 spare_23_tie_low_2_net \
  spare_23_mux2   A0 _04084_ \
  spare_23_mux2   S  {u_ahb.read_select\[0\]} \
  spare_23_mux2   X  eco_id_bit_1 \
  _09133_         C  eco_id_bit_1

# Cleared neighbour
# net9827, a routed net of release 1.2, runs on Metal2 over the output pin of spare_23_xor2, which the router
# then can't reach (a short on Metal2 at 2580.9, 123.8 um in every iteration). It is the one held net that is
# routed again.
set eco_cleared_nets {net9827}

# Antenna jumpers
# Each net is routed again from its driver on Metal5 and dropped to every SRAM pin from TopMetal1, so that a
# pin meets the long wire only at a layer where the driver has already joined it.
set eco_jumper_nets {net12329 net12429}
