module case_top (a,
    b,
    y,
    z,
    VDD,
    VSS);
 input a;
 input b;
 output y;
 output z;
 inout VDD;
 inout VSS;

 wire n1;

 INVx1_ASAP7_75t_L u_in (.A(a),
    .VDD(VDD),
    .VSS(VSS),
    .Y(n1));
 case_part u_part (.in(n1),
    .out(y),
    .VDD(VDD),
    .VSS(VSS));
 INVx1_ASAP7_75t_L u_out (.A(b),
    .VDD(VDD),
    .VSS(VSS),
    .Y(z));
endmodule
