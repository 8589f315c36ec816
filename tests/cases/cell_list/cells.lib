library (cell_list_cases) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);

  /* DRIVE STRENGTH */
  cell (INVx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (INVxp67_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (NAND2x1p5_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A) + (!B)"; }
  }
  cell (BUFx12f_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }

  /* AND-OR AND OR-AND STACKS */
  cell (AO21x1_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B)"; }
  }
  cell (AO211x2_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B) + (C)"; }
  }
  cell (AOI22x1_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (Y) { direction : output; function : "!((A1 & A2) | (B1 & B2))"; }
  }
  cell (AOI211x1_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "(!A1 * !B * !C) + (!A2 * !B * !C)"; }
  }
  cell (OA21x2_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A1 + A2) B"; }
  }
  cell (OA31x2_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (A3) { direction : input; }
    pin (B1) { direction : input; }
    pin (Y) { direction : output; function : "(A1 + A2 + A3) * B1"; }
  }
  cell (OAI22x1_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (Y) { direction : output; function : "((A1 + A2) (B1 + B2))'"; }
  }
  cell (OA211x2_ASAP7_75t_R) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * B * C) + (A2 * B * C)"; }
  }
  cell (MAJx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "(A * B) + (A * C) + (B * C)"; }
  }

  /* SLVT SEQUENTIAL CELLS */
  cell (NAND2x2_ASAP7_75t_SL) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A) + (!B)"; }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DFFHQNx1_ASAP7_75t_SL) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DHLx1_ASAP7_75t_SL) {
    latch (IQ,IQN) { enable : "CLK"; data_in : "D"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (ICGx1_ASAP7_75t_L) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK & IQ"; }
  }
  cell (ICGx1_ASAP7_75t_SL) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK & IQ"; }
  }

  /* FLOPS WITHOUT A SCAN TWIN */
  cell (DFFHQNx2_ASAP7_75t_R) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DFFHQx4_ASAP7_75t_R) {
    ff (IQ,IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}
