/* ============================================================================
   sg13g2_stdcell_missing_latch.lib : kit view that lacks sg13g2_dllrq_1
   ============================================================================ */

library (sg13g2_stdcell_missing_latch) {
  time_unit : "1ns";
  cell (sg13g2_buf_2) {
    area : 1;
  }
  cell (sg13g2_inv_1) {
    area : 1;
  }
  cell (sg13g2_lgcp_1) {
    area : 1;
  }
  cell (sg13g2_slgcp_1) {
    area : 1;
  }
  cell (sg13g2_nand4_1) {
    area : 1;
  }
  cell (sg13g2_nor4_1) {
    area : 1;
  }
  cell (sg13g2_nor4_2) {
    area : 1;
  }
  cell (sg13g2_mux4_1) {
    area : 1;
  }
  cell (sg13g2_a221oi_1) {
    area : 1;
  }
  cell (sg13g2_ebufn_2) {
    area : 1;
  }
  cell (sg13g2_ebufn_4) {
    area : 1;
  }
  cell (sg13g2_ebufn_8) {
    area : 1;
  }
  cell (sg13g2_einvn_2) {
    area : 1;
  }
  cell (sg13g2_einvn_4) {
    area : 1;
  }
  cell (sg13g2_einvn_8) {
    area : 1;
  }
  cell (sg13g2_dlhq_1) {
    area : 1;
  }
  cell (sg13g2_dlhr_1) {
    area : 1;
  }
  cell (sg13g2_dlhrq_1) {
    area : 1;
  }
  cell (sg13g2_dllr_1) {
    area : 1;
  }
  cell (sg13g2_dlygate4sd1_1) {
    area : 1;
  }
  cell (sg13g2_dlygate4sd2_1) {
    area : 1;
  }
  cell (sg13g2_dlygate4sd3_1) {
    area : 1;
  }
  cell (sg13g2_buf_16) {
    area : 1;
  }
  cell (sg13g2_inv_16) {
    area : 1;
  }
}
