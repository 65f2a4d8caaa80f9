# Fails the proof of a synthesized netlist, because its first XOR2x2 becomes an XNOR2x2.
0,/^  XOR2x2_ASAP7_75t_R /s//  XNOR2x2_ASAP7_75t_R /
