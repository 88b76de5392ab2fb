module case_top (a,
    b,
    y,
    z);
 input a;
 input b;
 output y;
 output z;

 wire n1;

 INVx1_ASAP7_75t_L u_in (.A(a),
    .Y(n1));
 case_part u_part (.in(n1),
    .out(y));
 INVx1_ASAP7_75t_L u_out (.A(b),
    .Y(z));
endmodule
