// ============================================================================
// sram_enable_bind_150.sv : SRAM enable checker in grade 150
// ============================================================================

// Ping-pong SRAM 2 * row[3] + half, each beat written and read on its own

bind mirandela sram_enable_check #(
  .PP_SRAMS       (4),
  .PP_ADDR_BITS   (8),
  .PP_READ_CYCLES (2),
  .PP_PAIRED      (1'b0)
) u_sram_enable_check (
  .clk             (clk),
  .rst_n           (core_rst_n),
  .abort           (abort),
  .ring_write      ({u_ring3.u_macro.A_MEN, u_ring2.u_macro.A_MEN,
                     u_ring1.u_macro.A_MEN, u_ring0.u_macro.A_MEN}),
  .ring_write_addr ('{u_ring0.u_macro.A_ADDR, u_ring1.u_macro.A_ADDR,
                      u_ring2.u_macro.A_ADDR, u_ring3.u_macro.A_ADDR}),
  .ring_read       ({u_ring3.u_macro.B_MEN, u_ring2.u_macro.B_MEN,
                     u_ring1.u_macro.B_MEN, u_ring0.u_macro.B_MEN}),
  .ring_read_addr  ('{u_ring0.u_macro.B_ADDR, u_ring1.u_macro.B_ADDR,
                      u_ring2.u_macro.B_ADDR, u_ring3.u_macro.B_ADDR}),
  .upper_row       (u_fetch_arbiter.bank_upper_row),
  .upper_word      (u_fetch_arbiter.bank_upper_word),
  .take_word       (u_ring_writer.take_word),
  .slot_odd        (u_ring_writer.slot_q[0]),
  .word_odd        (u_ring_writer.word_q[0]),
  .lane_load       (u_bank_crossbar.lane_load),
  .tap_col0        (u_bank_crossbar.c2_col0),
  .tap_col1        (u_bank_crossbar.c2_col1),
  .tap_row0_odd    (u_bank_crossbar.c2_row0_odd),
  .tap_row1_odd    (u_bank_crossbar.c2_row1_odd),
  .pp_enable       ({u_pingpong.u_pp3.u_macro.A_MEN, u_pingpong.u_pp2.u_macro.A_MEN,
                     u_pingpong.u_pp1.u_macro.A_MEN, u_pingpong.u_pp0.u_macro.A_MEN}),
  .pp_write        ({u_pingpong.u_pp3.u_macro.A_WEN, u_pingpong.u_pp2.u_macro.A_WEN,
                     u_pingpong.u_pp1.u_macro.A_WEN, u_pingpong.u_pp0.u_macro.A_WEN}),
  .pp_addr         ('{u_pingpong.u_pp0.u_macro.A_ADDR, u_pingpong.u_pp1.u_macro.A_ADDR,
                      u_pingpong.u_pp2.u_macro.A_ADDR, u_pingpong.u_pp3.u_macro.A_ADDR}),
  .group_valid     (c5_valid),
  .group_odd       (c5_index[0]),
  .group_sram      ({c5_row[3], u_pingpong.write_half}),
  .beat_valid      (u_pingpong.rd_valid),
  .beat_record     (u_pingpong.rd_record),
  .beat_upper      (u_pingpong.rd_upper),
  .beat_sram       (u_pingpong.rd_sram)
);
