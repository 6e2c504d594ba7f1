# Clock nets are routed on Metal4 and Metal5 (fastroute.tcl), so the tree builder and the
# placement estimates take those layers' resistance and capacitance instead of the platform's
# clock figure, which is close to Metal2's; the chain to the south branch runs over 3 mm.
set_wire_rc -clock -h_resistance 6.84051E-04 -h_capacitance 8.57431E-05 \
  -v_resistance 6.31424E-04 -v_capacitance 1.66454E-04
