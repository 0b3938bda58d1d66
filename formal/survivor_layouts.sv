// The fields of a frame layout that its readers use, with the entries that no reader reaches cleared.
package fb_survivor_layouts;
  import fb_pkg::*;

  // The mapper reads a sequence entry only below SEQ_COUNT, and the L1 builder reads a PLP's start
  // only below NUM_PLP, which an accepted layout holds between 1 and 8. A broken input of the
  // proofs (WIDE_MASK) also clears the last entry in use.
  function automatic fb_layout_t used_fields(fb_layout_t layout);
    fb_layout_t used;
    logic [3:0] seq_limit;
    logic [3:0] plp_limit;

    used = layout;
    seq_limit = layout.seq_count;
    plp_limit = layout.num_plp;
`ifdef WIDE_MASK
    if (seq_limit != 4'd0) begin
      seq_limit = seq_limit - 4'd1;
    end
    if (plp_limit != 4'd0) begin
      plp_limit = plp_limit - 4'd1;
    end
`endif
    for (int k = 0; k < LANES_MAX; k++) begin
      if (4'(k) >= seq_limit) begin
        used.seq_lane[k] = '0;
        used.seq_cells[k] = '0;
      end
      if (layout.num_plp != 4'd0 && layout.num_plp <= 4'(LANES_MAX) && 4'(k) >= plp_limit) begin
        used.plp_start[k] = '0;
      end
    end
    return used;
  endfunction

endpackage
