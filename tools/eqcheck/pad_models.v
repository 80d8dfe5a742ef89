// Logic of the kit's I/O cells for the equivalence check. A pad read from Liberty is a box, which stops
// the scan_en and test_mode constants at the pad; as plain logic they reach the scan flops and muxes.
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
