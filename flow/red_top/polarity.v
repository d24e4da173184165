module \$_DFF_P_ (input D, input C, output Q);
  wire complement_d;
  wire stored;
  \$_NOT_ input_inverter (.A(D), .Y(complement_d));
  \$__DFF_P_COMPLEMENT _TECHMAP_REPLACE_ (.D(complement_d), .C(C), .Q(stored));
  \$_NOT_ output_inverter (.A(stored), .Y(Q));
endmodule
