library (cell_list_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);

  /* fractional drive, xp form */
  cell (NAND2xp5_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }

  /* fractional drive, x<digit>p form */
  cell (NAND2x1p5_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }

  /* fractional drive on a clock inverter */
  cell (CKINVDCx5p33_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }

  /* seven-input AOI with an integer drive */
  cell (AOI322x1_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (A3) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (C1) { direction : input; }
    pin (C2) { direction : input; }
    pin (Y) { direction : output; function : "!((A1 * A2 * A3) + (B1 * B2) + (C1 * C2))"; }
  }

  /* nine-input OAI with an integer drive */
  cell (OAI333x1_ASAP7_75t_L) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (A3) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (B3) { direction : input; }
    pin (C1) { direction : input; }
    pin (C2) { direction : input; }
    pin (C3) { direction : input; }
    pin (Y) { direction : output; function : "!((A1 + A2 + A3) * (B1 + B2 + B3) * (C1 + C2 + C3))"; }
  }

  /* SLVT flop */
  cell (DFFHQNx1_ASAP7_75t_SL) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }

  /* SLVT latch */
  cell (DHLx1_ASAP7_75t_SL) {
    latch (IQ, IQN) { enable : "CLK"; data_in : "D"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }

  /* SLVT clock gate */
  cell (ICGx1_ASAP7_75t_SL) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (IQ) { direction : internal; }
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; }
  }

  /* kept: integer drive */
  cell (NAND2x1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }

  /* kept: six inputs is the largest AOI allowed */
  cell (AOI222x1_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (C1) { direction : input; }
    pin (C2) { direction : input; }
    pin (Y) { direction : output; function : "!((A1 * A2) + (B1 * B2) + (C1 * C2))"; }
  }

  /* kept: SLVT logic */
  cell (NAND2x2_ASAP7_75t_SL) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }

  /* kept: RVT and LVT sequential */
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }

  cell (ICGx1_ASAP7_75t_L) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (IQ) { direction : internal; }
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; }
  }

  /* kept: a filler drives nothing */
  cell (FILLERxp5_ASAP7_75t_SL) {
    area : 0.0146;
  }
}
