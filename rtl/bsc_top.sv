module bsc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] lane_data,
  input  logic [7:0]   lane_valid,
  output logic [7:0]   lane_ready,
  input  logic [7:0]   lane_last,
  input  logic [7:0]   lane_control,
  input  logic [7:0]   lane_symbol_start,
  output logic [127:0] egress_data,
  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [2:0]   egress_slice,
  output logic         egress_first,
  output logic         egress_last,
  output logic [1:0]   egress_keep,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  logic       north_rst_n;
  logic [3:0] row_rst_n;
  logic       south_rst_n;
  logic       lane_enable;
  logic       return_enable;

  bsc_reset_pipe u_reset_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .north_rst_n   (north_rst_n),
    .row_rst_n     (row_rst_n),
    .south_rst_n   (south_rst_n),
    .lane_enable   (lane_enable),
    .return_enable (return_enable)
  );

  // control decode and symbol table
  logic [7:0]        table_ready;
  logic [7:0]        table_take;
  logic [7:0]        table_release;
  logic [7:0][33:0]  table_settings;
  logic [33:0]       next_settings;

  // only lane 0 carries control packets that are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]        control_valid;
  logic [7:0][63:0]  control_word;
  logic [7:0]        control_last;
  /* verilator lint_on UNUSEDSIGNAL */

  bsc_control_decode u_control_decode (
    .clk           (clk),
    .rst_n         (north_rst_n),
    .control_valid (control_valid[0]),
    .control_word  (control_word[0]),
    .control_last  (control_last[0]),
    .symbol_take   (table_take[0]),
    .settings      (next_settings)
  );

  bsc_symbol_table u_symbol_table (
    .clk            (clk),
    .rst_n          (north_rst_n),
    .write_settings (next_settings),
    .take           (table_take),
    .release_entry  (table_release),
    .ready          (table_ready),
    .lane_settings  (table_settings)
  );

  // lane pipelines
  logic [7:0][63:0] in_data;
  logic [7:0]       in_valid;
  logic [7:0]       in_ready;
  logic [7:0]       in_last;
  logic [7:0]       in_short;
  logic [7:0]       in_symbol_start;
  logic [7:0][33:0] in_settings;

  bsc_lane_pipe #(
    .LANE (0)
  ) u_lane_pipe_0 (
    .clk               (clk),
    .north_rst_n       (north_rst_n),
    .lane_enable       (lane_enable),
    .row_rst_n         (row_rst_n[0]),
    .lane_data         (lane_data[63:0]),
    .lane_valid        (lane_valid[0]),
    .lane_ready        (lane_ready[0]),
    .lane_last         (lane_last[0]),
    .lane_control      (lane_control[0]),
    .lane_symbol_start (lane_symbol_start[0]),
    .table_ready       (table_ready[0]),
    .table_settings    (table_settings[0]),
    .table_take        (table_take[0]),
    .table_release     (table_release[0]),
    .control_valid     (control_valid[0]),
    .control_word      (control_word[0]),
    .control_last      (control_last[0]),
    .in_data           (in_data[0]),
    .in_valid          (in_valid[0]),
    .in_ready          (in_ready[0]),
    .in_last           (in_last[0]),
    .in_short          (in_short[0]),
    .in_symbol_start   (in_symbol_start[0]),
    .in_settings       (in_settings[0])
  );

  bsc_lane_pipe #(
    .LANE (1)
  ) u_lane_pipe_1 (
    .clk               (clk),
    .north_rst_n       (north_rst_n),
    .lane_enable       (lane_enable),
    .row_rst_n         (row_rst_n[0]),
    .lane_data         (lane_data[127:64]),
    .lane_valid        (lane_valid[1]),
    .lane_ready        (lane_ready[1]),
    .lane_last         (lane_last[1]),
    .lane_control      (lane_control[1]),
    .lane_symbol_start (lane_symbol_start[1]),
    .table_ready       (table_ready[1]),
    .table_settings    (table_settings[1]),
    .table_take        (table_take[1]),
    .table_release     (table_release[1]),
    .control_valid     (control_valid[1]),
    .control_word      (control_word[1]),
    .control_last      (control_last[1]),
    .in_data           (in_data[1]),
    .in_valid          (in_valid[1]),
    .in_ready          (in_ready[1]),
    .in_last           (in_last[1]),
    .in_short          (in_short[1]),
    .in_symbol_start   (in_symbol_start[1]),
    .in_settings       (in_settings[1])
  );

  bsc_lane_pipe #(
    .LANE (2)
  ) u_lane_pipe_2 (
    .clk               (clk),
    .north_rst_n       (north_rst_n),
    .lane_enable       (lane_enable),
    .row_rst_n         (row_rst_n[1:0]),
    .lane_data         (lane_data[191:128]),
    .lane_valid        (lane_valid[2]),
    .lane_ready        (lane_ready[2]),
    .lane_last         (lane_last[2]),
    .lane_control      (lane_control[2]),
    .lane_symbol_start (lane_symbol_start[2]),
    .table_ready       (table_ready[2]),
    .table_settings    (table_settings[2]),
    .table_take        (table_take[2]),
    .table_release     (table_release[2]),
    .control_valid     (control_valid[2]),
    .control_word      (control_word[2]),
    .control_last      (control_last[2]),
    .in_data           (in_data[2]),
    .in_valid          (in_valid[2]),
    .in_ready          (in_ready[2]),
    .in_last           (in_last[2]),
    .in_short          (in_short[2]),
    .in_symbol_start   (in_symbol_start[2]),
    .in_settings       (in_settings[2])
  );

  bsc_lane_pipe #(
    .LANE (3)
  ) u_lane_pipe_3 (
    .clk               (clk),
    .north_rst_n       (north_rst_n),
    .lane_enable       (lane_enable),
    .row_rst_n         (row_rst_n[1:0]),
    .lane_data         (lane_data[255:192]),
    .lane_valid        (lane_valid[3]),
    .lane_ready        (lane_ready[3]),
    .lane_last         (lane_last[3]),
    .lane_control      (lane_control[3]),
    .lane_symbol_start (lane_symbol_start[3]),
    .table_ready       (table_ready[3]),
    .table_settings    (table_settings[3]),
    .table_take        (table_take[3]),
    .table_release     (table_release[3]),
    .control_valid     (control_valid[3]),
    .control_word      (control_word[3]),
    .control_last      (control_last[3]),
    .in_data           (in_data[3]),
    .in_valid          (in_valid[3]),
    .in_ready          (in_ready[3]),
    .in_last           (in_last[3]),
    .in_short          (in_short[3]),
    .in_symbol_start   (in_symbol_start[3]),
    .in_settings       (in_settings[3])
  );

  bsc_lane_pipe #(
    .LANE (4)
  ) u_lane_pipe_4 (
    .clk               (clk),
    .north_rst_n       (north_rst_n),
    .lane_enable       (lane_enable),
    .row_rst_n         (row_rst_n[2:0]),
    .lane_data         (lane_data[319:256]),
    .lane_valid        (lane_valid[4]),
    .lane_ready        (lane_ready[4]),
    .lane_last         (lane_last[4]),
    .lane_control      (lane_control[4]),
    .lane_symbol_start (lane_symbol_start[4]),
    .table_ready       (table_ready[4]),
    .table_settings    (table_settings[4]),
    .table_take        (table_take[4]),
    .table_release     (table_release[4]),
    .control_valid     (control_valid[4]),
    .control_word      (control_word[4]),
    .control_last      (control_last[4]),
    .in_data           (in_data[4]),
    .in_valid          (in_valid[4]),
    .in_ready          (in_ready[4]),
    .in_last           (in_last[4]),
    .in_short          (in_short[4]),
    .in_symbol_start   (in_symbol_start[4]),
    .in_settings       (in_settings[4])
  );

  bsc_lane_pipe #(
    .LANE (5)
  ) u_lane_pipe_5 (
    .clk               (clk),
    .north_rst_n       (north_rst_n),
    .lane_enable       (lane_enable),
    .row_rst_n         (row_rst_n[2:0]),
    .lane_data         (lane_data[383:320]),
    .lane_valid        (lane_valid[5]),
    .lane_ready        (lane_ready[5]),
    .lane_last         (lane_last[5]),
    .lane_control      (lane_control[5]),
    .lane_symbol_start (lane_symbol_start[5]),
    .table_ready       (table_ready[5]),
    .table_settings    (table_settings[5]),
    .table_take        (table_take[5]),
    .table_release     (table_release[5]),
    .control_valid     (control_valid[5]),
    .control_word      (control_word[5]),
    .control_last      (control_last[5]),
    .in_data           (in_data[5]),
    .in_valid          (in_valid[5]),
    .in_ready          (in_ready[5]),
    .in_last           (in_last[5]),
    .in_short          (in_short[5]),
    .in_symbol_start   (in_symbol_start[5]),
    .in_settings       (in_settings[5])
  );

  bsc_lane_pipe #(
    .LANE (6)
  ) u_lane_pipe_6 (
    .clk               (clk),
    .north_rst_n       (north_rst_n),
    .lane_enable       (lane_enable),
    .row_rst_n         (row_rst_n[3:0]),
    .lane_data         (lane_data[447:384]),
    .lane_valid        (lane_valid[6]),
    .lane_ready        (lane_ready[6]),
    .lane_last         (lane_last[6]),
    .lane_control      (lane_control[6]),
    .lane_symbol_start (lane_symbol_start[6]),
    .table_ready       (table_ready[6]),
    .table_settings    (table_settings[6]),
    .table_take        (table_take[6]),
    .table_release     (table_release[6]),
    .control_valid     (control_valid[6]),
    .control_word      (control_word[6]),
    .control_last      (control_last[6]),
    .in_data           (in_data[6]),
    .in_valid          (in_valid[6]),
    .in_ready          (in_ready[6]),
    .in_last           (in_last[6]),
    .in_short          (in_short[6]),
    .in_symbol_start   (in_symbol_start[6]),
    .in_settings       (in_settings[6])
  );

  bsc_lane_pipe #(
    .LANE (7)
  ) u_lane_pipe_7 (
    .clk               (clk),
    .north_rst_n       (north_rst_n),
    .lane_enable       (lane_enable),
    .row_rst_n         (row_rst_n[3:0]),
    .lane_data         (lane_data[511:448]),
    .lane_valid        (lane_valid[7]),
    .lane_ready        (lane_ready[7]),
    .lane_last         (lane_last[7]),
    .lane_control      (lane_control[7]),
    .lane_symbol_start (lane_symbol_start[7]),
    .table_ready       (table_ready[7]),
    .table_settings    (table_settings[7]),
    .table_take        (table_take[7]),
    .table_release     (table_release[7]),
    .control_valid     (control_valid[7]),
    .control_word      (control_word[7]),
    .control_last      (control_last[7]),
    .in_data           (in_data[7]),
    .in_valid          (in_valid[7]),
    .in_ready          (in_ready[7]),
    .in_last           (in_last[7]),
    .in_short          (in_short[7]),
    .in_symbol_start   (in_symbol_start[7]),
    .in_settings       (in_settings[7])
  );

  // slice scan ports are gated by scan_en so that they are constant in func
  logic [31:0] slice_scan_in;
  logic [31:0] slice_scan_out;

  assign slice_scan_in = scan_in[31:0] & {32{scan_en}};
  assign scan_out[31:0] = slice_scan_out & {32{scan_en}};

  // slices, row r holds slice 2r on the left and 2r+1 on the right
  logic [7:0][63:0] section_data;
  logic [7:0]       section_valid;
  logic [7:0]       section_ready;
  logic [7:0]       section_last;

  bsc_slice u_slice_0 (
    .clk               (clk),
    .rst_n             (row_rst_n[0]),
    .in_data           (in_data[0]),
    .in_valid          (in_valid[0]),
    .in_ready          (in_ready[0]),
    .in_last           (in_last[0]),
    .in_short          (in_short[0]),
    .in_symbol_start   (in_symbol_start[0]),
    .cfg_frame         (in_settings[0][33:26]),
    .cfg_subframe      (in_settings[0][25:22]),
    .cfg_slot          (in_settings[0][21:16]),
    .cfg_symbol        (in_settings[0][15:10]),
    .cfg_metric_shift  (in_settings[0][9:5]),
    .cfg_history_shift (in_settings[0][4:1]),
    .cfg_history_clear (in_settings[0][0]),
    .cfg_lane          (3'd0),
    .section_data      (section_data[0]),
    .section_valid     (section_valid[0]),
    .section_ready     (section_ready[0]),
    .section_last      (section_last[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[3:0]),
    .scan_out          (slice_scan_out[3:0])
  );

  bsc_slice u_slice_1 (
    .clk               (clk),
    .rst_n             (row_rst_n[0]),
    .in_data           (in_data[1]),
    .in_valid          (in_valid[1]),
    .in_ready          (in_ready[1]),
    .in_last           (in_last[1]),
    .in_short          (in_short[1]),
    .in_symbol_start   (in_symbol_start[1]),
    .cfg_frame         (in_settings[1][33:26]),
    .cfg_subframe      (in_settings[1][25:22]),
    .cfg_slot          (in_settings[1][21:16]),
    .cfg_symbol        (in_settings[1][15:10]),
    .cfg_metric_shift  (in_settings[1][9:5]),
    .cfg_history_shift (in_settings[1][4:1]),
    .cfg_history_clear (in_settings[1][0]),
    .cfg_lane          (3'd1),
    .section_data      (section_data[1]),
    .section_valid     (section_valid[1]),
    .section_ready     (section_ready[1]),
    .section_last      (section_last[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[7:4]),
    .scan_out          (slice_scan_out[7:4])
  );

  bsc_slice u_slice_2 (
    .clk               (clk),
    .rst_n             (row_rst_n[1]),
    .in_data           (in_data[2]),
    .in_valid          (in_valid[2]),
    .in_ready          (in_ready[2]),
    .in_last           (in_last[2]),
    .in_short          (in_short[2]),
    .in_symbol_start   (in_symbol_start[2]),
    .cfg_frame         (in_settings[2][33:26]),
    .cfg_subframe      (in_settings[2][25:22]),
    .cfg_slot          (in_settings[2][21:16]),
    .cfg_symbol        (in_settings[2][15:10]),
    .cfg_metric_shift  (in_settings[2][9:5]),
    .cfg_history_shift (in_settings[2][4:1]),
    .cfg_history_clear (in_settings[2][0]),
    .cfg_lane          (3'd2),
    .section_data      (section_data[2]),
    .section_valid     (section_valid[2]),
    .section_ready     (section_ready[2]),
    .section_last      (section_last[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[11:8]),
    .scan_out          (slice_scan_out[11:8])
  );

  bsc_slice u_slice_3 (
    .clk               (clk),
    .rst_n             (row_rst_n[1]),
    .in_data           (in_data[3]),
    .in_valid          (in_valid[3]),
    .in_ready          (in_ready[3]),
    .in_last           (in_last[3]),
    .in_short          (in_short[3]),
    .in_symbol_start   (in_symbol_start[3]),
    .cfg_frame         (in_settings[3][33:26]),
    .cfg_subframe      (in_settings[3][25:22]),
    .cfg_slot          (in_settings[3][21:16]),
    .cfg_symbol        (in_settings[3][15:10]),
    .cfg_metric_shift  (in_settings[3][9:5]),
    .cfg_history_shift (in_settings[3][4:1]),
    .cfg_history_clear (in_settings[3][0]),
    .cfg_lane          (3'd3),
    .section_data      (section_data[3]),
    .section_valid     (section_valid[3]),
    .section_ready     (section_ready[3]),
    .section_last      (section_last[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[15:12]),
    .scan_out          (slice_scan_out[15:12])
  );

  bsc_slice u_slice_4 (
    .clk               (clk),
    .rst_n             (row_rst_n[2]),
    .in_data           (in_data[4]),
    .in_valid          (in_valid[4]),
    .in_ready          (in_ready[4]),
    .in_last           (in_last[4]),
    .in_short          (in_short[4]),
    .in_symbol_start   (in_symbol_start[4]),
    .cfg_frame         (in_settings[4][33:26]),
    .cfg_subframe      (in_settings[4][25:22]),
    .cfg_slot          (in_settings[4][21:16]),
    .cfg_symbol        (in_settings[4][15:10]),
    .cfg_metric_shift  (in_settings[4][9:5]),
    .cfg_history_shift (in_settings[4][4:1]),
    .cfg_history_clear (in_settings[4][0]),
    .cfg_lane          (3'd4),
    .section_data      (section_data[4]),
    .section_valid     (section_valid[4]),
    .section_ready     (section_ready[4]),
    .section_last      (section_last[4]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[19:16]),
    .scan_out          (slice_scan_out[19:16])
  );

  bsc_slice u_slice_5 (
    .clk               (clk),
    .rst_n             (row_rst_n[2]),
    .in_data           (in_data[5]),
    .in_valid          (in_valid[5]),
    .in_ready          (in_ready[5]),
    .in_last           (in_last[5]),
    .in_short          (in_short[5]),
    .in_symbol_start   (in_symbol_start[5]),
    .cfg_frame         (in_settings[5][33:26]),
    .cfg_subframe      (in_settings[5][25:22]),
    .cfg_slot          (in_settings[5][21:16]),
    .cfg_symbol        (in_settings[5][15:10]),
    .cfg_metric_shift  (in_settings[5][9:5]),
    .cfg_history_shift (in_settings[5][4:1]),
    .cfg_history_clear (in_settings[5][0]),
    .cfg_lane          (3'd5),
    .section_data      (section_data[5]),
    .section_valid     (section_valid[5]),
    .section_ready     (section_ready[5]),
    .section_last      (section_last[5]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[23:20]),
    .scan_out          (slice_scan_out[23:20])
  );

  bsc_slice u_slice_6 (
    .clk               (clk),
    .rst_n             (row_rst_n[3]),
    .in_data           (in_data[6]),
    .in_valid          (in_valid[6]),
    .in_ready          (in_ready[6]),
    .in_last           (in_last[6]),
    .in_short          (in_short[6]),
    .in_symbol_start   (in_symbol_start[6]),
    .cfg_frame         (in_settings[6][33:26]),
    .cfg_subframe      (in_settings[6][25:22]),
    .cfg_slot          (in_settings[6][21:16]),
    .cfg_symbol        (in_settings[6][15:10]),
    .cfg_metric_shift  (in_settings[6][9:5]),
    .cfg_history_shift (in_settings[6][4:1]),
    .cfg_history_clear (in_settings[6][0]),
    .cfg_lane          (3'd6),
    .section_data      (section_data[6]),
    .section_valid     (section_valid[6]),
    .section_ready     (section_ready[6]),
    .section_last      (section_last[6]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[27:24]),
    .scan_out          (slice_scan_out[27:24])
  );

  bsc_slice u_slice_7 (
    .clk               (clk),
    .rst_n             (row_rst_n[3]),
    .in_data           (in_data[7]),
    .in_valid          (in_valid[7]),
    .in_ready          (in_ready[7]),
    .in_last           (in_last[7]),
    .in_short          (in_short[7]),
    .in_symbol_start   (in_symbol_start[7]),
    .cfg_frame         (in_settings[7][33:26]),
    .cfg_subframe      (in_settings[7][25:22]),
    .cfg_slot          (in_settings[7][21:16]),
    .cfg_symbol        (in_settings[7][15:10]),
    .cfg_metric_shift  (in_settings[7][9:5]),
    .cfg_history_shift (in_settings[7][4:1]),
    .cfg_history_clear (in_settings[7][0]),
    .cfg_lane          (3'd7),
    .section_data      (section_data[7]),
    .section_valid     (section_valid[7]),
    .section_ready     (section_ready[7]),
    .section_last      (section_last[7]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[31:28]),
    .scan_out          (slice_scan_out[31:28])
  );

  bsc_egress_merge u_egress_merge (
    .clk           (clk),
    .row_rst_n     (row_rst_n),
    .south_rst_n   (south_rst_n),
    .return_enable (return_enable),
    .section_data  (section_data),
    .section_valid (section_valid),
    .section_ready (section_ready),
    .section_last  (section_last),
    .egress_data   (egress_data),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .egress_slice  (egress_slice),
    .egress_first  (egress_first),
    .egress_last   (egress_last),
    .egress_keep   (egress_keep)
  );

  // the flow stitches the spine's own chains
  assign scan_out[35:32] = 4'd0;

endmodule
