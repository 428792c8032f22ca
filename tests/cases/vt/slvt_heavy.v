// ============================================================================
// slvt_heavy.v - planted fault: three of five cells in SLVT
// ============================================================================

module mls_slice (a, y);
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 BUFx2_ASAP7_75t_SL u_buffer0 (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_SL u_buffer1 (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_SL u_inverter0 (.A(n2),
    .Y(n3));
 INVx1_ASAP7_75t_L u_inverter1 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_L u_buffer2 (.A(n4),
    .Y(y));
endmodule
