// Synchronous reset over a load enable, as a flop with an enable that loads on
// either. The reset value comes in through the data multiplexer, so the
// register can sit behind a clock gate.
module \$_SDFFE_PP0P_ (input C, input D, input E, input R, output Q);
  wire data, enable;
  \$_ANDNOT_ reset_data (.A(D), .B(R), .Y(data));
  \$_OR_ reset_enable (.A(E), .B(R), .Y(enable));
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .D(data), .E(enable), .Q(Q));
endmodule

module \$_SDFFE_PP1P_ (input C, input D, input E, input R, output Q);
  wire data, enable;
  \$_OR_ reset_data (.A(D), .B(R), .Y(data));
  \$_OR_ reset_enable (.A(E), .B(R), .Y(enable));
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .D(data), .E(enable), .Q(Q));
endmodule

module \$_SDFFE_PN0P_ (input C, input D, input E, input R, output Q);
  wire data, enable;
  \$_AND_ reset_data (.A(D), .B(R), .Y(data));
  \$_ORNOT_ reset_enable (.A(E), .B(R), .Y(enable));
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .D(data), .E(enable), .Q(Q));
endmodule

module \$_SDFFE_PN1P_ (input C, input D, input E, input R, output Q);
  wire data, enable;
  \$_ORNOT_ reset_data (.A(D), .B(R), .Y(data));
  \$_ORNOT_ reset_enable (.A(E), .B(R), .Y(enable));
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .D(data), .E(enable), .Q(Q));
endmodule
