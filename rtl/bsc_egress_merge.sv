module bsc_egress_merge (
  input  logic             clk,
  input  logic [3:0]       row_rst_n,
  input  logic             south_rst_n,
  input  logic             return_enable,

  input  logic [7:0][63:0] section_data,
  input  logic [7:0]       section_valid,
  output logic [7:0]       section_ready,
  input  logic [7:0]       section_last,

  output logic [127:0]     egress_data,
  output logic             egress_valid,
  input  logic             egress_ready,
  output logic [2:0]       egress_slice,
  output logic             egress_first,
  output logic             egress_last,
  output logic [1:0]       egress_keep
);

  // return paths
  // the port register beside a slice takes a word only when empty, half a
  // slice's rate and twice its fair share of the egress, and the registers of
  // the rows crossed below it all move on one advance from the south band
  logic [7:0][63:0] head_data;
  logic [7:0]       head_last;
  logic [7:0]       head_valid;
  logic [7:0]       advance;

  for (genvar slice = 0; slice < 8; slice++) begin : g_return
    localparam int ROW = slice / 2;
    localparam int CROSSED = 3 - ROW;

    logic [64:0] port_word;
    logic        port_valid;
    logic        port_valid_next;
    logic        port_ready;
    logic        port_rst_n;

    // section_ready is a register of its own beside the slice
    assign port_rst_n = row_rst_n[ROW];
    assign port_valid_next = (port_valid && !advance[slice]) || (port_ready && section_valid[slice]);
    assign section_ready[slice] = port_ready;

    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        port_valid <= 1'b0;
        port_ready <= 1'b0;
      end else begin
        port_valid <= port_valid_next;
        port_ready <= !port_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (port_ready) begin
        port_word <= {section_last[slice], section_data[slice]};
      end
    end

    if (CROSSED == 0) begin : g_near
      assign {head_last[slice], head_data[slice]} = port_word;
      assign head_valid[slice] = port_valid;
    end else begin : g_far
      logic [64:0]        row_word [CROSSED];
      logic [CROSSED-1:0] row_valid;

      always_ff @(posedge clk) begin
        if (!row_rst_n[ROW+1]) begin
          row_valid[0] <= 1'b0;
        end else if (advance[slice]) begin
          row_valid[0] <= port_valid;
        end

        for (int row = 1; row < CROSSED; row++) begin
          if (!row_rst_n[ROW+1+row]) begin
            row_valid[row] <= 1'b0;
          end else if (advance[slice]) begin
            row_valid[row] <= row_valid[row-1];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (advance[slice]) begin
          row_word[0] <= port_word;
          for (int row = 1; row < CROSSED; row++) begin
            row_word[row] <= row_word[row-1];
          end
        end
      end

      assign {head_last[slice], head_data[slice]} = row_word[CROSSED-1];
      assign head_valid[slice] = row_valid[CROSSED-1];
    end
  end

  // pair two words of a slice into one beat
  // the first word waits in the upper register, and the beat is complete when
  // the next word, or a last word alone, stands at the head of the return path
  logic [7:0][63:0]  upper_data;
  logic [7:0]        upper_valid;
  logic [7:0]        section_open;
  logic [7:0]        beat_valid;
  logic [7:0]        upper_load;
  logic [7:0]        grant;
  logic [7:0][134:0] beat;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      beat_valid[slice] = head_valid[slice] && (upper_valid[slice] || head_last[slice]);
      upper_load[slice] = head_valid[slice] && !upper_valid[slice] && !head_last[slice];
      advance[slice] = return_enable && (!head_valid[slice] || upper_load[slice] || grant[slice]);
      if (upper_valid[slice]) begin
        beat[slice] = {3'(slice), !section_open[slice], head_last[slice], 2'b11, upper_data[slice], head_data[slice]};
      end else begin
        beat[slice] = {3'(slice), !section_open[slice], head_last[slice], 2'b10, head_data[slice], 64'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (!south_rst_n) begin
        upper_valid[slice] <= 1'b0;
        section_open[slice] <= 1'b0;
      end else if (grant[slice]) begin
        upper_valid[slice] <= 1'b0;
        section_open[slice] <= !head_last[slice];
      end else if (upper_load[slice]) begin
        upper_valid[slice] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (!upper_valid[slice]) begin
        upper_data[slice] <= head_data[slice];
      end
    end
  end

  // round robin over slices with a beat waiting
  // the choice is registered a cycle ahead of the load, so the wide select
  // into the egress register and every advance start at flops
  logic [7:0] priority_mask;
  logic [7:0] selected;
  logic       selected_valid;
  logic [7:0] eligible;
  logic [7:0] masked;
  logic [7:0] candidates;
  logic [7:0] winner;
  logic       choose;
  logic       egress_load;
  logic       egress_accept;

  assign egress_load = selected_valid && egress_accept;
  assign grant = egress_load ? selected : 8'd0;
  assign choose = !selected_valid || egress_load;

  assign eligible = beat_valid & ~(selected_valid ? selected : 8'd0);
  assign masked = eligible & priority_mask;
  assign candidates = |masked ? masked : eligible;
  assign winner = candidates & ~(candidates - 8'd1);

  always_ff @(posedge clk) begin
    if (!south_rst_n) begin
      priority_mask <= '1;
      selected <= 8'd0;
      selected_valid <= 1'b0;
    end else if (choose) begin
      selected <= winner;
      selected_valid <= |eligible;
      if (|eligible) begin
        for (int slice = 0; slice < 8; slice++) begin
          priority_mask[slice] <= |(winner & ((8'd1 << slice) - 8'd1));
        end
      end
    end
  end

  logic [134:0] egress_input;

  always_comb begin
    egress_input = '0;
    for (int slice = 0; slice < 8; slice++) begin
      if (selected[slice]) begin
        egress_input = egress_input | beat[slice];
      end
    end
  end

  // egress skid register
  logic [134:0] egress_word;
  logic [134:0] egress_skid;
  logic         egress_word_valid;
  logic         egress_skid_valid;

  assign egress_accept = return_enable && !egress_skid_valid;

  always_ff @(posedge clk) begin
    if (!south_rst_n) begin
      egress_word_valid <= 1'b0;
      egress_skid_valid <= 1'b0;
    end else if (egress_ready || !egress_word_valid) begin
      egress_word_valid <= egress_skid_valid || egress_load;
      egress_skid_valid <= 1'b0;
    end else if (egress_load) begin
      egress_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (egress_ready || !egress_word_valid) begin
      egress_word <= egress_skid_valid ? egress_skid : egress_input;
    end
    if (!egress_skid_valid) begin
      egress_skid <= egress_input;
    end
  end

  assign {egress_slice, egress_first, egress_last, egress_keep, egress_data} = egress_word;
  assign egress_valid = egress_word_valid && south_rst_n;

endmodule
