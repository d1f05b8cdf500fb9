// Descriptor checks and occasion geometry (combinational)
module seq_desc_decode
  import pucch_pkg::*;
(
  input  desc_t            desc,
  output logic             malformed,
  output logic             unsupported,
  output size_t            size,
  output logic             add_dmrs,
  output logic [2:0]       n_dmrs,
  output logic [2:0]       first_dmrs_hop1,
  output logic [3:0][3:0]  dmrs_pos,
  output logic [13:0]      dmrs_mask,
  output logic [3:0]       first_symbol_hop1,
  output logic [3:0]       n_data,
  output logic [5:0]       cost_factor
);

  logic symb_ok;
  logic prb_ok;
  logic rm_ok;
  logic cs_ok;

  // positions of TS 38.211, Table 6.4.1.3.3.2-1
  always_comb begin
    add_dmrs = desc.add_dmrs & (desc.n_symb >= 4'd10);
    n_dmrs = 3'd2;
    dmrs_pos = '0;
    case (desc.n_symb)
      4'd4: begin
        if (desc.hopping) begin
          dmrs_pos[1] = 4'd2;
        end else begin
          n_dmrs = 3'd1;
          dmrs_pos[0] = 4'd1;
        end
      end
      4'd5: begin
        dmrs_pos[1] = 4'd3;
      end
      4'd6, 4'd7: begin
        dmrs_pos[0] = 4'd1;
        dmrs_pos[1] = 4'd4;
      end
      4'd8: begin
        dmrs_pos[0] = 4'd1;
        dmrs_pos[1] = 4'd5;
      end
      4'd9: begin
        dmrs_pos[0] = 4'd1;
        dmrs_pos[1] = 4'd6;
      end
      4'd10: begin
        if (add_dmrs) begin
          n_dmrs = 3'd4;
          dmrs_pos = {4'd8, 4'd6, 4'd3, 4'd1};
        end else begin
          dmrs_pos[0] = 4'd2;
          dmrs_pos[1] = 4'd7;
        end
      end
      4'd11: begin
        if (add_dmrs) begin
          n_dmrs = 3'd4;
          dmrs_pos = {4'd9, 4'd6, 4'd3, 4'd1};
        end else begin
          dmrs_pos[0] = 4'd2;
          dmrs_pos[1] = 4'd7;
        end
      end
      4'd12: begin
        if (add_dmrs) begin
          n_dmrs = 3'd4;
          dmrs_pos = {4'd10, 4'd7, 4'd4, 4'd1};
        end else begin
          dmrs_pos[0] = 4'd2;
          dmrs_pos[1] = 4'd8;
        end
      end
      4'd13: begin
        if (add_dmrs) begin
          n_dmrs = 3'd4;
          dmrs_pos = {4'd11, 4'd7, 4'd4, 4'd1};
        end else begin
          dmrs_pos[0] = 4'd2;
          dmrs_pos[1] = 4'd9;
        end
      end
      default: begin
        if (add_dmrs) begin
          n_dmrs = 3'd4;
          dmrs_pos = {4'd12, 4'd8, 4'd5, 4'd1};
        end else begin
          dmrs_pos[0] = 4'd3;
          dmrs_pos[1] = 4'd10;
        end
      end
    endcase
  end

  always_comb begin
    dmrs_mask = '0;
    for (int j = 0; j < 4; j++) begin
      if (j < int'(n_dmrs)) begin
        dmrs_mask[dmrs_pos[j]] = 1'b1;
      end
    end
  end

  // with hopping, half of the DMRS symbols fall in each hop
  assign first_dmrs_hop1 = desc.hopping ? (n_dmrs >> 1) : n_dmrs;
  assign first_symbol_hop1 = desc.hopping ? (desc.n_symb >> 1) : 4'd15;
  assign n_data = desc.n_symb - {1'b0, n_dmrs};

  // 2 N_dmrs + 3 N_data + 3 symbols of ring reads and transforms for the cost
  assign cost_factor = {2'b00, n_dmrs, 1'b0} + {2'b00, n_data} + {1'b0, n_data, 1'b0} + 6'd3;

  // checks
  always_comb begin
    cs_ok = 1'b1;
    for (int j = 0; j < 4; j++) begin
      if (j < int'(n_dmrs) && desc.dmrs_cs[4*j +: 4] > 4'd11) begin
        cs_ok = 1'b0;
      end
    end
  end

  assign symb_ok = desc.n_symb >= 4'd4 && desc.n_symb <= 4'd14;
  assign prb_ok = desc.n_prb != 4'd0 && desc.n_prb <= 4'd8;
  assign rm_ok = desc.rm_bits == 4'd0 || (desc.rm_bits >= 4'd3 && desc.rm_bits <= 4'd11);
  assign malformed = !symb_ok || !prb_ok || !rm_ok || !cs_ok || desc.spare || desc.reserved != 8'd0;
  assign unsupported = !malformed && desc.n_prb != 4'd1 && desc.n_prb != 4'd2 && desc.n_prb != 4'd4 && desc.n_prb != 4'd8;

  always_comb begin
    case (desc.n_prb)
      4'd2: size = 2'd1;
      4'd4: size = 2'd2;
      4'd8: size = 2'd3;
      default: size = 2'd0;
    endcase
  end

endmodule
