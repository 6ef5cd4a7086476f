module bsc_control_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        control_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] control_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        control_last,
  input  logic        symbol_take,
  output logic [33:0] settings
);

  localparam logic [7:0] TYPE_TIMING = 8'd1;
  localparam logic [7:0] TYPE_CONFIG = 8'd2;

  logic       packet_open;
  logic [7:0] frame;
  logic [3:0] subframe;
  logic [5:0] slot;
  logic [5:0] symbol;
  logic [4:0] metric_shift;
  logic [3:0] history_shift;
  logic       history_clear;

  logic       first_word;
  logic [7:0] packet_type;
  logic       in_range;
  logic       timing_packet;
  logic       config_packet;

  assign first_word = control_valid && !packet_open;
  assign packet_type = control_word[63:56];
  assign in_range = control_word[15:12] < 4'd10 && control_word[11:6] < 6'd2 && control_word[5:0] < 6'd14;
  assign timing_packet = first_word && packet_type == TYPE_TIMING && in_range;
  assign config_packet = first_word && packet_type == TYPE_CONFIG;

  // timing advanced by one symbol
  logic       symbol_wrap;
  logic       slot_wrap;
  logic       subframe_wrap;
  logic [7:0] next_frame;
  logic [3:0] next_subframe;
  logic [5:0] next_slot;
  logic [5:0] next_symbol;

  assign symbol_wrap = symbol == 6'd13;
  assign slot_wrap = symbol_wrap && slot == 6'd1;
  assign subframe_wrap = slot_wrap && subframe == 4'd9;

  assign next_symbol = symbol_wrap ? 6'd0 : symbol + 6'd1;
  assign next_slot = slot_wrap ? 6'd0 : slot + {5'd0, symbol_wrap};
  assign next_subframe = subframe_wrap ? 4'd0 : subframe + {3'd0, slot_wrap};
  assign next_frame = frame + {7'd0, subframe_wrap};

  // timing and configuration of lane 0's next symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      frame <= 8'd0;
      subframe <= 4'd0;
      slot <= 6'd0;
      symbol <= 6'd0;
      metric_shift <= 5'd20;
      history_shift <= 4'd2;
      history_clear <= 1'b0;
    end else begin
      if (control_valid) begin
        packet_open <= !control_last;
      end

      if (timing_packet) begin
        frame <= control_word[23:16];
        subframe <= control_word[15:12];
        slot <= control_word[11:6];
        symbol <= control_word[5:0];
      end else if (symbol_take) begin
        frame <= next_frame;
        subframe <= next_subframe;
        slot <= next_slot;
        symbol <= next_symbol;
      end

      if (config_packet) begin
        metric_shift <= control_word[4:0];
        history_shift <= control_word[11:8];
        history_clear <= history_clear || control_word[16];
      end else if (symbol_take) begin
        history_clear <= 1'b0;
      end
    end
  end

  assign settings = {frame, subframe, slot, symbol, metric_shift, history_shift, history_clear};

endmodule
