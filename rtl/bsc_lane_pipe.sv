module bsc_lane_pipe #(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              north_rst_n,
  input  logic              lane_enable,
  input  logic [LANE/2:0]   row_rst_n,

  input  logic [63:0]       lane_data,
  input  logic              lane_valid,
  output logic              lane_ready,
  input  logic              lane_last,
  input  logic              lane_control,
  input  logic              lane_symbol_start,

  input  logic              table_ready,
  input  logic [33:0]       table_settings,
  output logic              table_take,
  output logic              table_release,

  output logic              control_valid,
  output logic [63:0]       control_word,
  output logic              control_last,

  output logic [63:0]       in_data,
  output logic              in_valid,
  input  logic              in_ready,
  output logic              in_last,
  output logic              in_short,
  output logic              in_symbol_start,
  output logic [33:0]       in_settings
);

  localparam int ROW = LANE / 2;

  // north skid register
  logic [66:0] north_word;
  logic [66:0] north_skid;
  logic        north_valid;
  logic        north_skid_valid;
  logic        north_pop;
  logic        north_push;

  assign lane_ready = lane_enable && !north_skid_valid;
  assign north_push = lane_valid && lane_ready;

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      north_valid <= 1'b0;
      north_skid_valid <= 1'b0;
    end else if (north_pop || !north_valid) begin
      north_valid <= north_skid_valid || north_push;
      north_skid_valid <= 1'b0;
    end else if (north_push) begin
      north_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (north_pop || !north_valid) begin
      north_word <= north_skid_valid ? north_skid : {lane_symbol_start, lane_control, lane_last, lane_data};
    end
    if (!north_skid_valid) begin
      north_skid <= {lane_symbol_start, lane_control, lane_last, lane_data};
    end
  end

  // drop, hold and pass at the head
  logic        head_start;
  logic        head_control;
  logic        head_last;
  logic [63:0] head_data;
  logic        started;
  logic        drop;
  logic        hold;
  logic        pass;
  logic        advance;

  assign {head_start, head_control, head_last, head_data} = north_word;
  assign drop = head_control || (!started && !head_start);
  assign hold = head_start && !table_ready;
  assign pass = north_valid && !drop && !hold;
  assign north_pop = north_valid && (drop || (!hold && advance));
  assign table_take = pass && advance && head_start;

  assign control_valid = north_valid && head_control;
  assign control_word = head_data;
  assign control_last = head_last;

  // group count from the symbol start
  logic [5:0] group_index;
  logic [8:0] next_group;
  logic       short_group;
  logic       head_short;

  assign next_group = {group_index + 6'd1, 3'(LANE)};
  assign head_short = short_group && !head_start;

  always_ff @(posedge clk) begin
    if (!north_rst_n) begin
      started <= 1'b0;
      group_index <= 6'd0;
      short_group <= 1'b0;
    end else if (pass && advance) begin
      if (head_start) begin
        started <= 1'b1;
        group_index <= 6'd0;
        short_group <= 1'b0;
      end else if (head_last) begin
        group_index <= group_index + 6'd1;
        short_group <= next_group == 9'd136 || next_group == 9'd273;
      end
    end
  end

  // port skid register beside the slice
  logic [66:0] port_input;
  logic        port_input_valid;
  logic [66:0] port_word;
  logic [66:0] port_skid;
  logic        port_valid;
  logic        port_skid_valid;
  logic        port_ready;
  logic        port_push;
  logic        port_rst_n;

  assign port_rst_n = row_rst_n[ROW];
  assign port_ready = port_rst_n && !port_skid_valid;
  assign port_push = port_ready && port_input_valid;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
      port_skid_valid <= 1'b0;
    end else if (in_ready || !port_valid) begin
      port_valid <= port_skid_valid || port_push;
      port_skid_valid <= 1'b0;
    end else if (port_push) begin
      port_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready || !port_valid) begin
      port_word <= port_skid_valid ? port_skid : port_input;
    end
    if (!port_skid_valid) begin
      port_skid <= port_input;
    end
  end

  // row registers, every second one a skid pair, and the third one too
  // a skid pair's ready is its own register, so no ready runs further than
  // from the second slice row to the north band. one ready shared by every
  // row missed setup at the top (run closure-5), a single third row left
  // lane 7's port ready two rows long with 14.9 ps of slack (run closure-9),
  // and a pair on every row would take the spine past its four scan chains.
  if (ROW == 0) begin : g_near
    assign port_input = {head_start, head_short, head_last, head_data};
    assign port_input_valid = pass;
    assign advance = port_ready;
  end else begin : g_far
    logic [66:0]    row_word [ROW];
    logic [ROW-1:0] row_valid;
    logic [ROW-1:0] row_ready;

    for (genvar row = 0; row < ROW; row++) begin : g_row
      logic [66:0] stage_input;
      logic        stage_input_valid;
      logic        stage_next_ready;

      if (row == 0) begin : g_first
        assign stage_input = {head_start, head_short, head_last, head_data};
        assign stage_input_valid = pass;
      end else begin : g_next
        assign stage_input = row_word[row-1];
        assign stage_input_valid = row_valid[row-1];
      end

      if (row == ROW - 1) begin : g_last
        assign stage_next_ready = port_ready;
      end else begin : g_more
        assign stage_next_ready = row_ready[row+1];
      end

      if (row % 2 == 1 || row == 2) begin : g_pair
        logic [66:0] skid_word;
        logic        skid_valid;
        logic        push;

        assign row_ready[row] = row_rst_n[row] && !skid_valid;
        assign push = row_ready[row] && stage_input_valid;

        always_ff @(posedge clk) begin
          if (!row_rst_n[row]) begin
            row_valid[row] <= 1'b0;
            skid_valid <= 1'b0;
          end else if (stage_next_ready || !row_valid[row]) begin
            row_valid[row] <= skid_valid || push;
            skid_valid <= 1'b0;
          end else if (push) begin
            skid_valid <= 1'b1;
          end
        end

        always_ff @(posedge clk) begin
          if (stage_next_ready || !row_valid[row]) begin
            row_word[row] <= skid_valid ? skid_word : stage_input;
          end
          if (!skid_valid) begin
            skid_word <= stage_input;
          end
        end
      end else begin : g_single
        assign row_ready[row] = row_rst_n[row] && stage_next_ready;

        always_ff @(posedge clk) begin
          if (!row_rst_n[row]) begin
            row_valid[row] <= 1'b0;
          end else if (stage_next_ready) begin
            row_valid[row] <= stage_input_valid;
          end
        end

        always_ff @(posedge clk) begin
          if (stage_next_ready) begin
            row_word[row] <= stage_input;
          end
        end
      end
    end

    assign port_input = row_word[ROW-1];
    assign port_input_valid = row_valid[ROW-1];
    assign advance = row_ready[0];
  end

  // symbol settings, loaded as the start word enters the port register
  // one group separates two start words, so the register holds while its word is offered
  logic [33:0] settings;

  assign table_release = port_push && port_input[66];

  always_ff @(posedge clk) begin
    if (table_release) begin
      settings <= table_settings;
    end
  end

  assign {in_symbol_start, in_short, in_last, in_data} = port_word;
  assign in_valid = port_valid;
  assign in_settings = settings;

endmodule
