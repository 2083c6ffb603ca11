// Flow counter and meter engine

module fcm_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  output logic         res_valid,
  output logic [23:0]  res_data,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [255:0] rec_tdata,
  output logic         rec_tlast,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]   scan_out
);

  // Resets and readiness
  logic         core_reset_n;
  logic         apb_reset_n;
  logic         slice_reset_n;
  logic         east_reset_n;
  logic         engine_ready;
  logic [1:0]   row_ready;
  logic [63:0]  engine_time;

  // Request path
  logic         request_valid;
  logic [63:0]  request_data;
  logic [7:0]   update_valid;
  logic [8:0]   update_flow;
  logic [7:0]   update_meter;
  logic         update_meter_en;
  logic [15:0]  update_bytes;
  logic [1:0]   update_color;
  logic [35:0]  update_bus;
  logic         update_any;
  logic [21:0]  update_tag;
  logic         update_forced_red;
  logic         misrouted_event;
  logic [21:0]  result_tag;
  logic         result_forced_red;
  logic [1:0]   row_result_valid;
  logic [3:0]   row_result_color;

  // Commands
  logic         scan_enable;
  logic         command_request;
  logic [2:0]   command_code;
  logic [10:0]  command_index;
  logic [63:0]  command_data;
  logic         command_ack;
  logic         response_retry;
  logic [63:0]  response_data;
  logic [7:0]   cmd_valid;
  logic [1:0]   cmd_op;
  logic [7:0]   cmd_meter;
  logic [31:0]  cmd_data;
  logic [41:0]  command_bus;

  // Snapshots
  logic         scan_start;
  logic         pass_done;
  logic         north_stall;
  logic         south_stall;
  logic [7:0]   beat_valid;
  logic [7:0]   beat_second;
  logic [2:0]   beat_slice [8];
  logic [8:0]   beat_flow [8];
  logic [95:0]  beat_data [8];
  logic         record_valid;
  logic         record_ready;
  logic [235:0] record_data;
  logic         record_last;
  logic [235:0] record_payload;
  logic         sent_last;

  // Wire stations along each row (0 north, 1 south), named by the boundary
  // whose register drives them
  logic         reset_at_01 [2];
  logic         reset_at_12 [2];
  logic         reset_at_23 [2];
  logic [3:1]   update_valid_at_01 [2];
  logic [35:0]  update_bus_at_01 [2];
  logic         update_valid_at_23 [2];
  logic [35:0]  update_bus_at_23 [2];
  logic [3:1]   command_valid_at_01 [2];
  logic [41:0]  command_bus_at_01 [2];
  logic [3:2]   command_valid_at_12 [2];
  logic [41:0]  command_bus_at_12 [2];
  logic         command_valid_at_23 [2];
  logic [41:0]  command_bus_at_23 [2];
  logic         start_at_01 [2];
  logic         start_at_12 [2];
  logic         start_at_23 [2];
  logic         result_valid_at_23 [2];
  logic [1:0]   result_color_at_23 [2];
  logic         response_valid_at_01 [2];
  logic         response_retry_at_01 [2];
  logic [31:0]  response_data_at_01 [2];
  logic         response_valid_at_12 [2];
  logic         response_retry_at_12 [2];
  logic [31:0]  response_data_at_12 [2];
  logic         response_valid_at_23 [2];
  logic         response_retry_at_23 [2];
  logic [31:0]  response_data_at_23 [2];
  logic         ready_at_01 [2];
  logic         ready_at_12 [2];
  logic         ready_at_23 [2];
  logic         row_stall [2];
  logic         stall_at_01 [2];
  logic         stall_at_12 [2];
  logic         stall_at_23 [2];
  logic         done_at_01;
  logic         done_at_12;
  logic         done_at_23;

  // Station outputs toward the top
  logic [7:0]   station_res_valid;
  logic [1:0]   station_res_color [8];
  logic [7:0]   station_rsp_valid;
  logic [7:0]   station_rsp_retry;
  logic [31:0]  station_rsp_data [8];
  logic [7:0]   station_ready;

  // Station to slice
  logic [7:0]   slice_rst_n;
  logic [7:0]   slice_upd_valid;
  logic [8:0]   slice_upd_flow [8];
  logic [7:0]   slice_upd_meter [8];
  logic [7:0]   slice_upd_meter_en;
  logic [15:0]  slice_upd_bytes [8];
  logic [1:0]   slice_upd_color [8];
  logic [7:0]   slice_cmd_valid;
  logic [1:0]   slice_cmd_op [8];
  logic [7:0]   slice_cmd_meter [8];
  logic [31:0]  slice_cmd_data [8];
  logic [7:0]   slice_scan_start;
  logic [7:0]   slice_snap_credit;

  // Slice to station
  logic [7:0]   slice_res_valid;
  logic [1:0]   slice_res_color [8];
  logic [7:0]   slice_rsp_valid;
  logic [7:0]   slice_rsp_retry;
  logic [31:0]  slice_rsp_data [8];
  logic [7:0]   slice_snap_valid;
  logic [7:0]   slice_snap_second;
  logic [8:0]   slice_snap_flow [8];
  logic [95:0]  slice_snap_data [8];
  logic [7:0]   slice_ready;

  // Scan chains through the slices
  logic [3:0]   slice_scan_in [8];
  logic [3:0]   slice_scan_out [8];

  fcm_reset_ctrl u_reset_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .test_mode     (test_mode),
    .row_ready     (row_ready),
    .core_reset_n  (core_reset_n),
    .apb_reset_n   (apb_reset_n),
    .slice_reset_n (slice_reset_n),
    .engine_ready  (engine_ready),
    .req_ready     (req_ready)
  );

  fcm_timestamp u_timestamp (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .row_ready    (row_ready),
    .engine_ready (engine_ready),
    .engine_time  (engine_time)
  );

  fcm_request_reg u_request_reg (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .request_valid (request_valid),
    .request_data  (request_data)
  );

  fcm_distributor u_distributor (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_data      (request_data),
    .update_valid      (update_valid),
    .update_flow       (update_flow),
    .update_meter      (update_meter),
    .update_meter_en   (update_meter_en),
    .update_bytes      (update_bytes),
    .update_color      (update_color),
    .update_any        (update_any),
    .update_tag        (update_tag),
    .update_forced_red (update_forced_red),
    .misrouted_event   (misrouted_event)
  );

  assign update_bus = {update_flow, update_meter, update_meter_en, update_bytes, update_color};

  fcm_tag_pipe u_tag_pipe (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .in_valid       (update_any),
    .in_tag         (update_tag),
    .in_forced_red  (update_forced_red),
    .out_tag        (result_tag),
    .out_forced_red (result_forced_red)
  );

  fcm_result_merge u_result_merge (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .row_valid    (row_result_valid),
    .row_color    (row_result_color),
    .tag          (result_tag),
    .forced_red   (result_forced_red),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  fcm_apb_regs u_apb_regs (
    .apb_pclk        (apb_pclk),
    .apb_reset_n     (apb_reset_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_enable     (scan_enable),
    .command_request (command_request),
    .command_code    (command_code),
    .command_index   (command_index),
    .command_data    (command_data),
    .command_ack     (command_ack),
    .response_retry  (response_retry),
    .response_data   (response_data)
  );

  // Serve commands, with the read data of both rows ORed
  fcm_cmd_core u_cmd_core (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .engine_ready    (engine_ready),
    .engine_time     (engine_time),
    .misrouted_event (misrouted_event),
    .command_request (command_request),
    .command_code    (command_code),
    .command_index   (command_index),
    .command_data    (command_data),
    .command_ack     (command_ack),
    .response_retry  (response_retry),
    .response_data   (response_data),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_meter       (cmd_meter),
    .cmd_data        (cmd_data),
    .rsp_valid       (station_rsp_valid[0] || station_rsp_valid[4]),
    .rsp_retry       (station_rsp_retry[0] || station_rsp_retry[4]),
    .rsp_data        (station_rsp_data[0] | station_rsp_data[4])
  );

  assign command_bus = {cmd_op, cmd_meter, cmd_data};

  fcm_scan_ctrl u_scan_ctrl (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_enable  (scan_enable),
    .engine_ready (engine_ready),
    .pass_done    (done_at_01),
    .scan_start   (scan_start)
  );

  // Each row's ready is the AND along its bus, with column 0 added at the
  // west end
  assign row_ready[0] = ready_at_01[0] && station_ready[0];
  assign row_ready[1] = ready_at_01[1] && station_ready[4];

  assign row_stall[0] = north_stall;
  assign row_stall[1] = south_stall;

  // North row, boundary between columns 0 and 1
  fcm_wire_west #(
    .NORTH_ROW (1'b1)
  ) u_wire_station_01_north (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_in           (slice_reset_n),
    .reset_out          (reset_at_01[0]),
    .update_valid_in    (update_valid[3:1]),
    .update_data_in     (update_bus),
    .update_valid_out   (update_valid_at_01[0]),
    .update_data_out    (update_bus_at_01[0]),
    .command_valid_in   (cmd_valid[3:1]),
    .command_data_in    (command_bus),
    .command_valid_out  (command_valid_at_01[0]),
    .command_data_out   (command_bus_at_01[0]),
    .start_in           (scan_start),
    .start_out          (start_at_01[0]),
    .result_valid_in    ({result_valid_at_23[0], station_res_valid[2], station_res_valid[1], station_res_valid[0]}),
    .result_color_in    ({result_color_at_23[0], station_res_color[2], station_res_color[1], station_res_color[0]}),
    .result_valid_out   (row_result_valid[0]),
    .result_color_out   (row_result_color[0 +: 2]),
    .response_valid_in  (station_rsp_valid[1]),
    .response_retry_in  (station_rsp_retry[1]),
    .response_data_in   (station_rsp_data[1]),
    .response_valid_out (response_valid_at_01[0]),
    .response_retry_out (response_retry_at_01[0]),
    .response_data_out  (response_data_at_01[0]),
    .ready_in           (ready_at_12[0]),
    .station_ready      (station_ready[1]),
    .ready_out          (ready_at_01[0]),
    .stall_in           (stall_at_12[0]),
    .stall_out          (stall_at_01[0]),
    .done_in            (done_at_12),
    .done_out           (done_at_01)
  );

  // North row, boundary between columns 1 and 2
  fcm_wire_middle #(
    .NORTH_ROW (1'b1)
  ) u_wire_station_12_north (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_in           (reset_at_01[0]),
    .reset_out          (reset_at_12[0]),
    .command_valid_in   (command_valid_at_01[0][3:2]),
    .command_data_in    (command_bus_at_01[0]),
    .command_valid_out  (command_valid_at_12[0]),
    .command_data_out   (command_bus_at_12[0]),
    .start_in           (start_at_01[0]),
    .start_out          (start_at_12[0]),
    .response_valid_in  (station_rsp_valid[2]),
    .response_retry_in  (station_rsp_retry[2]),
    .response_data_in   (station_rsp_data[2]),
    .response_valid_out (response_valid_at_12[0]),
    .response_retry_out (response_retry_at_12[0]),
    .response_data_out  (response_data_at_12[0]),
    .ready_in           (ready_at_23[0]),
    .station_ready      (station_ready[2]),
    .ready_out          (ready_at_12[0]),
    .stall_in           (stall_at_23[0]),
    .stall_out          (stall_at_12[0]),
    .done_in            (done_at_23),
    .done_out           (done_at_12)
  );

  // North row, boundary between columns 2 and 3
  fcm_wire_east #(
    .NORTH_ROW (1'b1)
  ) u_wire_station_23_north (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_in           (reset_at_12[0]),
    .reset_out          (reset_at_23[0]),
    .east_reset_n       (east_reset_n),
    .update_valid_in    (update_valid_at_01[0][3]),
    .update_data_in     (update_bus_at_01[0]),
    .update_valid_out   (update_valid_at_23[0]),
    .update_data_out    (update_bus_at_23[0]),
    .command_valid_in   (command_valid_at_12[0][3]),
    .command_data_in    (command_bus_at_12[0]),
    .command_valid_out  (command_valid_at_23[0]),
    .command_data_out   (command_bus_at_23[0]),
    .start_in           (start_at_12[0]),
    .start_out          (start_at_23[0]),
    .result_valid_in    (station_res_valid[3]),
    .result_color_in    (station_res_color[3]),
    .result_valid_out   (result_valid_at_23[0]),
    .result_color_out   (result_color_at_23[0]),
    .response_valid_in  (station_rsp_valid[3]),
    .response_retry_in  (station_rsp_retry[3]),
    .response_data_in   (station_rsp_data[3]),
    .response_valid_out (response_valid_at_23[0]),
    .response_retry_out (response_retry_at_23[0]),
    .response_data_out  (response_data_at_23[0]),
    .station_ready      (station_ready[3]),
    .ready_out          (ready_at_23[0]),
    .stall_in           (row_stall[0]),
    .stall_out          (stall_at_23[0]),
    .done_in            (pass_done),
    .done_out           (done_at_23)
  );

  // South row, boundary between columns 0 and 1. Only the north row carries
  // the end of a pass and the east end's reset.
  fcm_wire_west u_wire_station_01_south (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_in           (slice_reset_n),
    .reset_out          (reset_at_01[1]),
    .update_valid_in    (update_valid[7:5]),
    .update_data_in     (update_bus),
    .update_valid_out   (update_valid_at_01[1]),
    .update_data_out    (update_bus_at_01[1]),
    .command_valid_in   (cmd_valid[7:5]),
    .command_data_in    (command_bus),
    .command_valid_out  (command_valid_at_01[1]),
    .command_data_out   (command_bus_at_01[1]),
    .start_in           (scan_start),
    .start_out          (start_at_01[1]),
    .result_valid_in    ({result_valid_at_23[1], station_res_valid[6], station_res_valid[5], station_res_valid[4]}),
    .result_color_in    ({result_color_at_23[1], station_res_color[6], station_res_color[5], station_res_color[4]}),
    .result_valid_out   (row_result_valid[1]),
    .result_color_out   (row_result_color[2 +: 2]),
    .response_valid_in  (station_rsp_valid[5]),
    .response_retry_in  (station_rsp_retry[5]),
    .response_data_in   (station_rsp_data[5]),
    .response_valid_out (response_valid_at_01[1]),
    .response_retry_out (response_retry_at_01[1]),
    .response_data_out  (response_data_at_01[1]),
    .ready_in           (ready_at_12[1]),
    .station_ready      (station_ready[5]),
    .ready_out          (ready_at_01[1]),
    .stall_in           (stall_at_12[1]),
    .stall_out          (stall_at_01[1]),
    .done_in            (1'b0),
    .done_out           ()
  );

  // South row, boundary between columns 1 and 2
  fcm_wire_middle u_wire_station_12_south (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_in           (reset_at_01[1]),
    .reset_out          (reset_at_12[1]),
    .command_valid_in   (command_valid_at_01[1][3:2]),
    .command_data_in    (command_bus_at_01[1]),
    .command_valid_out  (command_valid_at_12[1]),
    .command_data_out   (command_bus_at_12[1]),
    .start_in           (start_at_01[1]),
    .start_out          (start_at_12[1]),
    .response_valid_in  (station_rsp_valid[6]),
    .response_retry_in  (station_rsp_retry[6]),
    .response_data_in   (station_rsp_data[6]),
    .response_valid_out (response_valid_at_12[1]),
    .response_retry_out (response_retry_at_12[1]),
    .response_data_out  (response_data_at_12[1]),
    .ready_in           (ready_at_23[1]),
    .station_ready      (station_ready[6]),
    .ready_out          (ready_at_12[1]),
    .stall_in           (stall_at_23[1]),
    .stall_out          (stall_at_12[1]),
    .done_in            (1'b0),
    .done_out           ()
  );

  // South row, boundary between columns 2 and 3
  fcm_wire_east u_wire_station_23_south (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_in           (reset_at_12[1]),
    .reset_out          (reset_at_23[1]),
    .east_reset_n       (),
    .update_valid_in    (update_valid_at_01[1][3]),
    .update_data_in     (update_bus_at_01[1]),
    .update_valid_out   (update_valid_at_23[1]),
    .update_data_out    (update_bus_at_23[1]),
    .command_valid_in   (command_valid_at_12[1][3]),
    .command_data_in    (command_bus_at_12[1]),
    .command_valid_out  (command_valid_at_23[1]),
    .command_data_out   (command_bus_at_23[1]),
    .start_in           (start_at_12[1]),
    .start_out          (start_at_23[1]),
    .result_valid_in    (station_res_valid[7]),
    .result_color_in    (station_res_color[7]),
    .result_valid_out   (result_valid_at_23[1]),
    .result_color_out   (result_color_at_23[1]),
    .response_valid_in  (station_rsp_valid[7]),
    .response_retry_in  (station_rsp_retry[7]),
    .response_data_in   (station_rsp_data[7]),
    .response_valid_out (response_valid_at_23[1]),
    .response_retry_out (response_retry_at_23[1]),
    .response_data_out  (response_data_at_23[1]),
    .station_ready      (station_ready[7]),
    .ready_out          (ready_at_23[1]),
    .stall_in           (row_stall[1]),
    .stall_out          (stall_at_23[1]),
    .done_in            (1'b0),
    .done_out           ()
  );

  // Stations of the north row, west to east. Each takes its signals from the
  // part of the row's buses that passes it.

  fcm_station #(
    .SLICE        (0),
    .UPDATE_DELAY (2),
    .RESULT_DELAY (1),
    .RESET_DELAY  (3),
    .STALL_DELAY  (0)
  ) u_station0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_n            (slice_reset_n),
    .upd_valid          (update_valid[0]),
    .upd_flow           (update_bus[35:27]),
    .upd_meter          (update_bus[26:19]),
    .upd_meter_en       (update_bus[18]),
    .upd_bytes          (update_bus[17:2]),
    .upd_color          (update_bus[1:0]),
    .cmd_valid          (cmd_valid[0]),
    .cmd_op             (command_bus[41:40]),
    .cmd_meter          (command_bus[39:32]),
    .cmd_data           (command_bus[31:0]),
    .scan_start         (scan_start),
    .slice_rst_n        (slice_rst_n[0]),
    .slice_upd_valid    (slice_upd_valid[0]),
    .slice_upd_flow     (slice_upd_flow[0]),
    .slice_upd_meter    (slice_upd_meter[0]),
    .slice_upd_meter_en (slice_upd_meter_en[0]),
    .slice_upd_bytes    (slice_upd_bytes[0]),
    .slice_upd_color    (slice_upd_color[0]),
    .slice_cmd_valid    (slice_cmd_valid[0]),
    .slice_cmd_op       (slice_cmd_op[0]),
    .slice_cmd_meter    (slice_cmd_meter[0]),
    .slice_cmd_data     (slice_cmd_data[0]),
    .slice_scan_start   (slice_scan_start[0]),
    .slice_snap_credit  (slice_snap_credit[0]),
    .slice_res_valid    (slice_res_valid[0]),
    .slice_res_color    (slice_res_color[0]),
    .slice_rsp_valid    (slice_rsp_valid[0]),
    .slice_rsp_retry    (slice_rsp_retry[0]),
    .slice_rsp_data     (slice_rsp_data[0]),
    .slice_snap_valid   (slice_snap_valid[0]),
    .slice_snap_second  (slice_snap_second[0]),
    .slice_snap_flow    (slice_snap_flow[0]),
    .slice_snap_data    (slice_snap_data[0]),
    .slice_ready        (slice_ready[0]),
    .res_valid          (station_res_valid[0]),
    .res_color          (station_res_color[0]),
    .rsp_valid_in       (response_valid_at_01[0]),
    .rsp_retry_in       (response_retry_at_01[0]),
    .rsp_data_in        (response_data_at_01[0]),
    .rsp_valid_out      (station_rsp_valid[0]),
    .rsp_retry_out      (station_rsp_retry[0]),
    .rsp_data_out       (station_rsp_data[0]),
    .ready              (station_ready[0]),
    .row_stall          (stall_at_01[0]),
    .beat_in_valid      (1'b0),
    .beat_in_second     (1'b0),
    .beat_in_slice      (3'd0),
    .beat_in_flow       (9'd0),
    .beat_in_data       (96'd0),
    .beat_out_valid     (beat_valid[0]),
    .beat_out_second    (beat_second[0]),
    .beat_out_slice     (beat_slice[0]),
    .beat_out_flow      (beat_flow[0]),
    .beat_out_data      (beat_data[0])
  );

  fcm_station #(
    .SLICE        (1),
    .UPDATE_DELAY (1),
    .RESULT_DELAY (1),
    .RESET_DELAY  (2),
    .STALL_DELAY  (1)
  ) u_station1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_n            (reset_at_01[0]),
    .upd_valid          (update_valid_at_01[0][1]),
    .upd_flow           (update_bus_at_01[0][35:27]),
    .upd_meter          (update_bus_at_01[0][26:19]),
    .upd_meter_en       (update_bus_at_01[0][18]),
    .upd_bytes          (update_bus_at_01[0][17:2]),
    .upd_color          (update_bus_at_01[0][1:0]),
    .cmd_valid          (command_valid_at_01[0][1]),
    .cmd_op             (command_bus_at_01[0][41:40]),
    .cmd_meter          (command_bus_at_01[0][39:32]),
    .cmd_data           (command_bus_at_01[0][31:0]),
    .scan_start         (start_at_01[0]),
    .slice_rst_n        (slice_rst_n[1]),
    .slice_upd_valid    (slice_upd_valid[1]),
    .slice_upd_flow     (slice_upd_flow[1]),
    .slice_upd_meter    (slice_upd_meter[1]),
    .slice_upd_meter_en (slice_upd_meter_en[1]),
    .slice_upd_bytes    (slice_upd_bytes[1]),
    .slice_upd_color    (slice_upd_color[1]),
    .slice_cmd_valid    (slice_cmd_valid[1]),
    .slice_cmd_op       (slice_cmd_op[1]),
    .slice_cmd_meter    (slice_cmd_meter[1]),
    .slice_cmd_data     (slice_cmd_data[1]),
    .slice_scan_start   (slice_scan_start[1]),
    .slice_snap_credit  (slice_snap_credit[1]),
    .slice_res_valid    (slice_res_valid[1]),
    .slice_res_color    (slice_res_color[1]),
    .slice_rsp_valid    (slice_rsp_valid[1]),
    .slice_rsp_retry    (slice_rsp_retry[1]),
    .slice_rsp_data     (slice_rsp_data[1]),
    .slice_snap_valid   (slice_snap_valid[1]),
    .slice_snap_second  (slice_snap_second[1]),
    .slice_snap_flow    (slice_snap_flow[1]),
    .slice_snap_data    (slice_snap_data[1]),
    .slice_ready        (slice_ready[1]),
    .res_valid          (station_res_valid[1]),
    .res_color          (station_res_color[1]),
    .rsp_valid_in       (response_valid_at_12[0]),
    .rsp_retry_in       (response_retry_at_12[0]),
    .rsp_data_in        (response_data_at_12[0]),
    .rsp_valid_out      (station_rsp_valid[1]),
    .rsp_retry_out      (station_rsp_retry[1]),
    .rsp_data_out       (station_rsp_data[1]),
    .ready              (station_ready[1]),
    .row_stall          (stall_at_12[0]),
    .beat_in_valid      (beat_valid[0]),
    .beat_in_second     (beat_second[0]),
    .beat_in_slice      (beat_slice[0]),
    .beat_in_flow       (beat_flow[0]),
    .beat_in_data       (beat_data[0]),
    .beat_out_valid     (beat_valid[1]),
    .beat_out_second    (beat_second[1]),
    .beat_out_slice     (beat_slice[1]),
    .beat_out_flow      (beat_flow[1]),
    .beat_out_data      (beat_data[1])
  );

  fcm_station #(
    .SLICE        (2),
    .UPDATE_DELAY (1),
    .RESULT_DELAY (1),
    .RESET_DELAY  (1),
    .STALL_DELAY  (2)
  ) u_station2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_n            (reset_at_12[0]),
    .upd_valid          (update_valid_at_01[0][2]),
    .upd_flow           (update_bus_at_01[0][35:27]),
    .upd_meter          (update_bus_at_01[0][26:19]),
    .upd_meter_en       (update_bus_at_01[0][18]),
    .upd_bytes          (update_bus_at_01[0][17:2]),
    .upd_color          (update_bus_at_01[0][1:0]),
    .cmd_valid          (command_valid_at_12[0][2]),
    .cmd_op             (command_bus_at_12[0][41:40]),
    .cmd_meter          (command_bus_at_12[0][39:32]),
    .cmd_data           (command_bus_at_12[0][31:0]),
    .scan_start         (start_at_12[0]),
    .slice_rst_n        (slice_rst_n[2]),
    .slice_upd_valid    (slice_upd_valid[2]),
    .slice_upd_flow     (slice_upd_flow[2]),
    .slice_upd_meter    (slice_upd_meter[2]),
    .slice_upd_meter_en (slice_upd_meter_en[2]),
    .slice_upd_bytes    (slice_upd_bytes[2]),
    .slice_upd_color    (slice_upd_color[2]),
    .slice_cmd_valid    (slice_cmd_valid[2]),
    .slice_cmd_op       (slice_cmd_op[2]),
    .slice_cmd_meter    (slice_cmd_meter[2]),
    .slice_cmd_data     (slice_cmd_data[2]),
    .slice_scan_start   (slice_scan_start[2]),
    .slice_snap_credit  (slice_snap_credit[2]),
    .slice_res_valid    (slice_res_valid[2]),
    .slice_res_color    (slice_res_color[2]),
    .slice_rsp_valid    (slice_rsp_valid[2]),
    .slice_rsp_retry    (slice_rsp_retry[2]),
    .slice_rsp_data     (slice_rsp_data[2]),
    .slice_snap_valid   (slice_snap_valid[2]),
    .slice_snap_second  (slice_snap_second[2]),
    .slice_snap_flow    (slice_snap_flow[2]),
    .slice_snap_data    (slice_snap_data[2]),
    .slice_ready        (slice_ready[2]),
    .res_valid          (station_res_valid[2]),
    .res_color          (station_res_color[2]),
    .rsp_valid_in       (response_valid_at_23[0]),
    .rsp_retry_in       (response_retry_at_23[0]),
    .rsp_data_in        (response_data_at_23[0]),
    .rsp_valid_out      (station_rsp_valid[2]),
    .rsp_retry_out      (station_rsp_retry[2]),
    .rsp_data_out       (station_rsp_data[2]),
    .ready              (station_ready[2]),
    .row_stall          (stall_at_23[0]),
    .beat_in_valid      (beat_valid[1]),
    .beat_in_second     (beat_second[1]),
    .beat_in_slice      (beat_slice[1]),
    .beat_in_flow       (beat_flow[1]),
    .beat_in_data       (beat_data[1]),
    .beat_out_valid     (beat_valid[2]),
    .beat_out_second    (beat_second[2]),
    .beat_out_slice     (beat_slice[2]),
    .beat_out_flow      (beat_flow[2]),
    .beat_out_data      (beat_data[2])
  );

  fcm_station #(
    .SLICE        (3),
    .UPDATE_DELAY (0),
    .RESULT_DELAY (0),
    .RESET_DELAY  (0),
    .STALL_DELAY  (3)
  ) u_station3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_n            (reset_at_23[0]),
    .upd_valid          (update_valid_at_23[0]),
    .upd_flow           (update_bus_at_23[0][35:27]),
    .upd_meter          (update_bus_at_23[0][26:19]),
    .upd_meter_en       (update_bus_at_23[0][18]),
    .upd_bytes          (update_bus_at_23[0][17:2]),
    .upd_color          (update_bus_at_23[0][1:0]),
    .cmd_valid          (command_valid_at_23[0]),
    .cmd_op             (command_bus_at_23[0][41:40]),
    .cmd_meter          (command_bus_at_23[0][39:32]),
    .cmd_data           (command_bus_at_23[0][31:0]),
    .scan_start         (start_at_23[0]),
    .slice_rst_n        (slice_rst_n[3]),
    .slice_upd_valid    (slice_upd_valid[3]),
    .slice_upd_flow     (slice_upd_flow[3]),
    .slice_upd_meter    (slice_upd_meter[3]),
    .slice_upd_meter_en (slice_upd_meter_en[3]),
    .slice_upd_bytes    (slice_upd_bytes[3]),
    .slice_upd_color    (slice_upd_color[3]),
    .slice_cmd_valid    (slice_cmd_valid[3]),
    .slice_cmd_op       (slice_cmd_op[3]),
    .slice_cmd_meter    (slice_cmd_meter[3]),
    .slice_cmd_data     (slice_cmd_data[3]),
    .slice_scan_start   (slice_scan_start[3]),
    .slice_snap_credit  (slice_snap_credit[3]),
    .slice_res_valid    (slice_res_valid[3]),
    .slice_res_color    (slice_res_color[3]),
    .slice_rsp_valid    (slice_rsp_valid[3]),
    .slice_rsp_retry    (slice_rsp_retry[3]),
    .slice_rsp_data     (slice_rsp_data[3]),
    .slice_snap_valid   (slice_snap_valid[3]),
    .slice_snap_second  (slice_snap_second[3]),
    .slice_snap_flow    (slice_snap_flow[3]),
    .slice_snap_data    (slice_snap_data[3]),
    .slice_ready        (slice_ready[3]),
    .res_valid          (station_res_valid[3]),
    .res_color          (station_res_color[3]),
    .rsp_valid_in       (1'b0),
    .rsp_retry_in       (1'b0),
    .rsp_data_in        (32'd0),
    .rsp_valid_out      (station_rsp_valid[3]),
    .rsp_retry_out      (station_rsp_retry[3]),
    .rsp_data_out       (station_rsp_data[3]),
    .ready              (station_ready[3]),
    .row_stall          (row_stall[0]),
    .beat_in_valid      (beat_valid[2]),
    .beat_in_second     (beat_second[2]),
    .beat_in_slice      (beat_slice[2]),
    .beat_in_flow       (beat_flow[2]),
    .beat_in_data       (beat_data[2]),
    .beat_out_valid     (beat_valid[3]),
    .beat_out_second    (beat_second[3]),
    .beat_out_slice     (beat_slice[3]),
    .beat_out_flow      (beat_flow[3]),
    .beat_out_data      (beat_data[3])
  );

  // Stations of the south row, west to east. Each takes its signals from the
  // part of the row's buses that passes it.

  fcm_station #(
    .SLICE        (4),
    .UPDATE_DELAY (2),
    .RESULT_DELAY (1),
    .RESET_DELAY  (3),
    .STALL_DELAY  (0)
  ) u_station4 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_n            (slice_reset_n),
    .upd_valid          (update_valid[4]),
    .upd_flow           (update_bus[35:27]),
    .upd_meter          (update_bus[26:19]),
    .upd_meter_en       (update_bus[18]),
    .upd_bytes          (update_bus[17:2]),
    .upd_color          (update_bus[1:0]),
    .cmd_valid          (cmd_valid[4]),
    .cmd_op             (command_bus[41:40]),
    .cmd_meter          (command_bus[39:32]),
    .cmd_data           (command_bus[31:0]),
    .scan_start         (scan_start),
    .slice_rst_n        (slice_rst_n[4]),
    .slice_upd_valid    (slice_upd_valid[4]),
    .slice_upd_flow     (slice_upd_flow[4]),
    .slice_upd_meter    (slice_upd_meter[4]),
    .slice_upd_meter_en (slice_upd_meter_en[4]),
    .slice_upd_bytes    (slice_upd_bytes[4]),
    .slice_upd_color    (slice_upd_color[4]),
    .slice_cmd_valid    (slice_cmd_valid[4]),
    .slice_cmd_op       (slice_cmd_op[4]),
    .slice_cmd_meter    (slice_cmd_meter[4]),
    .slice_cmd_data     (slice_cmd_data[4]),
    .slice_scan_start   (slice_scan_start[4]),
    .slice_snap_credit  (slice_snap_credit[4]),
    .slice_res_valid    (slice_res_valid[4]),
    .slice_res_color    (slice_res_color[4]),
    .slice_rsp_valid    (slice_rsp_valid[4]),
    .slice_rsp_retry    (slice_rsp_retry[4]),
    .slice_rsp_data     (slice_rsp_data[4]),
    .slice_snap_valid   (slice_snap_valid[4]),
    .slice_snap_second  (slice_snap_second[4]),
    .slice_snap_flow    (slice_snap_flow[4]),
    .slice_snap_data    (slice_snap_data[4]),
    .slice_ready        (slice_ready[4]),
    .res_valid          (station_res_valid[4]),
    .res_color          (station_res_color[4]),
    .rsp_valid_in       (response_valid_at_01[1]),
    .rsp_retry_in       (response_retry_at_01[1]),
    .rsp_data_in        (response_data_at_01[1]),
    .rsp_valid_out      (station_rsp_valid[4]),
    .rsp_retry_out      (station_rsp_retry[4]),
    .rsp_data_out       (station_rsp_data[4]),
    .ready              (station_ready[4]),
    .row_stall          (stall_at_01[1]),
    .beat_in_valid      (1'b0),
    .beat_in_second     (1'b0),
    .beat_in_slice      (3'd0),
    .beat_in_flow       (9'd0),
    .beat_in_data       (96'd0),
    .beat_out_valid     (beat_valid[4]),
    .beat_out_second    (beat_second[4]),
    .beat_out_slice     (beat_slice[4]),
    .beat_out_flow      (beat_flow[4]),
    .beat_out_data      (beat_data[4])
  );

  fcm_station #(
    .SLICE        (5),
    .UPDATE_DELAY (1),
    .RESULT_DELAY (1),
    .RESET_DELAY  (2),
    .STALL_DELAY  (1)
  ) u_station5 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_n            (reset_at_01[1]),
    .upd_valid          (update_valid_at_01[1][1]),
    .upd_flow           (update_bus_at_01[1][35:27]),
    .upd_meter          (update_bus_at_01[1][26:19]),
    .upd_meter_en       (update_bus_at_01[1][18]),
    .upd_bytes          (update_bus_at_01[1][17:2]),
    .upd_color          (update_bus_at_01[1][1:0]),
    .cmd_valid          (command_valid_at_01[1][1]),
    .cmd_op             (command_bus_at_01[1][41:40]),
    .cmd_meter          (command_bus_at_01[1][39:32]),
    .cmd_data           (command_bus_at_01[1][31:0]),
    .scan_start         (start_at_01[1]),
    .slice_rst_n        (slice_rst_n[5]),
    .slice_upd_valid    (slice_upd_valid[5]),
    .slice_upd_flow     (slice_upd_flow[5]),
    .slice_upd_meter    (slice_upd_meter[5]),
    .slice_upd_meter_en (slice_upd_meter_en[5]),
    .slice_upd_bytes    (slice_upd_bytes[5]),
    .slice_upd_color    (slice_upd_color[5]),
    .slice_cmd_valid    (slice_cmd_valid[5]),
    .slice_cmd_op       (slice_cmd_op[5]),
    .slice_cmd_meter    (slice_cmd_meter[5]),
    .slice_cmd_data     (slice_cmd_data[5]),
    .slice_scan_start   (slice_scan_start[5]),
    .slice_snap_credit  (slice_snap_credit[5]),
    .slice_res_valid    (slice_res_valid[5]),
    .slice_res_color    (slice_res_color[5]),
    .slice_rsp_valid    (slice_rsp_valid[5]),
    .slice_rsp_retry    (slice_rsp_retry[5]),
    .slice_rsp_data     (slice_rsp_data[5]),
    .slice_snap_valid   (slice_snap_valid[5]),
    .slice_snap_second  (slice_snap_second[5]),
    .slice_snap_flow    (slice_snap_flow[5]),
    .slice_snap_data    (slice_snap_data[5]),
    .slice_ready        (slice_ready[5]),
    .res_valid          (station_res_valid[5]),
    .res_color          (station_res_color[5]),
    .rsp_valid_in       (response_valid_at_12[1]),
    .rsp_retry_in       (response_retry_at_12[1]),
    .rsp_data_in        (response_data_at_12[1]),
    .rsp_valid_out      (station_rsp_valid[5]),
    .rsp_retry_out      (station_rsp_retry[5]),
    .rsp_data_out       (station_rsp_data[5]),
    .ready              (station_ready[5]),
    .row_stall          (stall_at_12[1]),
    .beat_in_valid      (beat_valid[4]),
    .beat_in_second     (beat_second[4]),
    .beat_in_slice      (beat_slice[4]),
    .beat_in_flow       (beat_flow[4]),
    .beat_in_data       (beat_data[4]),
    .beat_out_valid     (beat_valid[5]),
    .beat_out_second    (beat_second[5]),
    .beat_out_slice     (beat_slice[5]),
    .beat_out_flow      (beat_flow[5]),
    .beat_out_data      (beat_data[5])
  );

  fcm_station #(
    .SLICE        (6),
    .UPDATE_DELAY (1),
    .RESULT_DELAY (1),
    .RESET_DELAY  (1),
    .STALL_DELAY  (2)
  ) u_station6 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_n            (reset_at_12[1]),
    .upd_valid          (update_valid_at_01[1][2]),
    .upd_flow           (update_bus_at_01[1][35:27]),
    .upd_meter          (update_bus_at_01[1][26:19]),
    .upd_meter_en       (update_bus_at_01[1][18]),
    .upd_bytes          (update_bus_at_01[1][17:2]),
    .upd_color          (update_bus_at_01[1][1:0]),
    .cmd_valid          (command_valid_at_12[1][2]),
    .cmd_op             (command_bus_at_12[1][41:40]),
    .cmd_meter          (command_bus_at_12[1][39:32]),
    .cmd_data           (command_bus_at_12[1][31:0]),
    .scan_start         (start_at_12[1]),
    .slice_rst_n        (slice_rst_n[6]),
    .slice_upd_valid    (slice_upd_valid[6]),
    .slice_upd_flow     (slice_upd_flow[6]),
    .slice_upd_meter    (slice_upd_meter[6]),
    .slice_upd_meter_en (slice_upd_meter_en[6]),
    .slice_upd_bytes    (slice_upd_bytes[6]),
    .slice_upd_color    (slice_upd_color[6]),
    .slice_cmd_valid    (slice_cmd_valid[6]),
    .slice_cmd_op       (slice_cmd_op[6]),
    .slice_cmd_meter    (slice_cmd_meter[6]),
    .slice_cmd_data     (slice_cmd_data[6]),
    .slice_scan_start   (slice_scan_start[6]),
    .slice_snap_credit  (slice_snap_credit[6]),
    .slice_res_valid    (slice_res_valid[6]),
    .slice_res_color    (slice_res_color[6]),
    .slice_rsp_valid    (slice_rsp_valid[6]),
    .slice_rsp_retry    (slice_rsp_retry[6]),
    .slice_rsp_data     (slice_rsp_data[6]),
    .slice_snap_valid   (slice_snap_valid[6]),
    .slice_snap_second  (slice_snap_second[6]),
    .slice_snap_flow    (slice_snap_flow[6]),
    .slice_snap_data    (slice_snap_data[6]),
    .slice_ready        (slice_ready[6]),
    .res_valid          (station_res_valid[6]),
    .res_color          (station_res_color[6]),
    .rsp_valid_in       (response_valid_at_23[1]),
    .rsp_retry_in       (response_retry_at_23[1]),
    .rsp_data_in        (response_data_at_23[1]),
    .rsp_valid_out      (station_rsp_valid[6]),
    .rsp_retry_out      (station_rsp_retry[6]),
    .rsp_data_out       (station_rsp_data[6]),
    .ready              (station_ready[6]),
    .row_stall          (stall_at_23[1]),
    .beat_in_valid      (beat_valid[5]),
    .beat_in_second     (beat_second[5]),
    .beat_in_slice      (beat_slice[5]),
    .beat_in_flow       (beat_flow[5]),
    .beat_in_data       (beat_data[5]),
    .beat_out_valid     (beat_valid[6]),
    .beat_out_second    (beat_second[6]),
    .beat_out_slice     (beat_slice[6]),
    .beat_out_flow      (beat_flow[6]),
    .beat_out_data      (beat_data[6])
  );

  fcm_station #(
    .SLICE        (7),
    .UPDATE_DELAY (0),
    .RESULT_DELAY (0),
    .RESET_DELAY  (0),
    .STALL_DELAY  (3)
  ) u_station7 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_n            (reset_at_23[1]),
    .upd_valid          (update_valid_at_23[1]),
    .upd_flow           (update_bus_at_23[1][35:27]),
    .upd_meter          (update_bus_at_23[1][26:19]),
    .upd_meter_en       (update_bus_at_23[1][18]),
    .upd_bytes          (update_bus_at_23[1][17:2]),
    .upd_color          (update_bus_at_23[1][1:0]),
    .cmd_valid          (command_valid_at_23[1]),
    .cmd_op             (command_bus_at_23[1][41:40]),
    .cmd_meter          (command_bus_at_23[1][39:32]),
    .cmd_data           (command_bus_at_23[1][31:0]),
    .scan_start         (start_at_23[1]),
    .slice_rst_n        (slice_rst_n[7]),
    .slice_upd_valid    (slice_upd_valid[7]),
    .slice_upd_flow     (slice_upd_flow[7]),
    .slice_upd_meter    (slice_upd_meter[7]),
    .slice_upd_meter_en (slice_upd_meter_en[7]),
    .slice_upd_bytes    (slice_upd_bytes[7]),
    .slice_upd_color    (slice_upd_color[7]),
    .slice_cmd_valid    (slice_cmd_valid[7]),
    .slice_cmd_op       (slice_cmd_op[7]),
    .slice_cmd_meter    (slice_cmd_meter[7]),
    .slice_cmd_data     (slice_cmd_data[7]),
    .slice_scan_start   (slice_scan_start[7]),
    .slice_snap_credit  (slice_snap_credit[7]),
    .slice_res_valid    (slice_res_valid[7]),
    .slice_res_color    (slice_res_color[7]),
    .slice_rsp_valid    (slice_rsp_valid[7]),
    .slice_rsp_retry    (slice_rsp_retry[7]),
    .slice_rsp_data     (slice_rsp_data[7]),
    .slice_snap_valid   (slice_snap_valid[7]),
    .slice_snap_second  (slice_snap_second[7]),
    .slice_snap_flow    (slice_snap_flow[7]),
    .slice_snap_data    (slice_snap_data[7]),
    .slice_ready        (slice_ready[7]),
    .res_valid          (station_res_valid[7]),
    .res_color          (station_res_color[7]),
    .rsp_valid_in       (1'b0),
    .rsp_retry_in       (1'b0),
    .rsp_data_in        (32'd0),
    .rsp_valid_out      (station_rsp_valid[7]),
    .rsp_retry_out      (station_rsp_retry[7]),
    .rsp_data_out       (station_rsp_data[7]),
    .ready              (station_ready[7]),
    .row_stall          (row_stall[1]),
    .beat_in_valid      (beat_valid[6]),
    .beat_in_second     (beat_second[6]),
    .beat_in_slice      (beat_slice[6]),
    .beat_in_flow       (beat_flow[6]),
    .beat_in_data       (beat_data[6]),
    .beat_out_valid     (beat_valid[7]),
    .beat_out_second    (beat_second[7]),
    .beat_out_slice     (beat_slice[7]),
    .beat_out_flow      (beat_flow[7]),
    .beat_out_data      (beat_data[7])
  );

  // Slices

  fcm_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .upd_valid    (slice_upd_valid[0]),
    .upd_flow     (slice_upd_flow[0]),
    .upd_meter    (slice_upd_meter[0]),
    .upd_meter_en (slice_upd_meter_en[0]),
    .upd_bytes    (slice_upd_bytes[0]),
    .upd_color    (slice_upd_color[0]),
    .res_valid    (slice_res_valid[0]),
    .res_color    (slice_res_color[0]),
    .cmd_valid    (slice_cmd_valid[0]),
    .cmd_op       (slice_cmd_op[0]),
    .cmd_meter    (slice_cmd_meter[0]),
    .cmd_data     (slice_cmd_data[0]),
    .rsp_valid    (slice_rsp_valid[0]),
    .rsp_retry    (slice_rsp_retry[0]),
    .rsp_data     (slice_rsp_data[0]),
    .scan_start   (slice_scan_start[0]),
    .snap_credit  (slice_snap_credit[0]),
    .snap_valid   (slice_snap_valid[0]),
    .snap_second  (slice_snap_second[0]),
    .snap_flow    (slice_snap_flow[0]),
    .snap_data    (slice_snap_data[0]),
    .slice_ready  (slice_ready[0]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[0]),
    .scan_out     (slice_scan_out[0])
  );

  fcm_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .upd_valid    (slice_upd_valid[1]),
    .upd_flow     (slice_upd_flow[1]),
    .upd_meter    (slice_upd_meter[1]),
    .upd_meter_en (slice_upd_meter_en[1]),
    .upd_bytes    (slice_upd_bytes[1]),
    .upd_color    (slice_upd_color[1]),
    .res_valid    (slice_res_valid[1]),
    .res_color    (slice_res_color[1]),
    .cmd_valid    (slice_cmd_valid[1]),
    .cmd_op       (slice_cmd_op[1]),
    .cmd_meter    (slice_cmd_meter[1]),
    .cmd_data     (slice_cmd_data[1]),
    .rsp_valid    (slice_rsp_valid[1]),
    .rsp_retry    (slice_rsp_retry[1]),
    .rsp_data     (slice_rsp_data[1]),
    .scan_start   (slice_scan_start[1]),
    .snap_credit  (slice_snap_credit[1]),
    .snap_valid   (slice_snap_valid[1]),
    .snap_second  (slice_snap_second[1]),
    .snap_flow    (slice_snap_flow[1]),
    .snap_data    (slice_snap_data[1]),
    .slice_ready  (slice_ready[1]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[1]),
    .scan_out     (slice_scan_out[1])
  );

  fcm_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .upd_valid    (slice_upd_valid[2]),
    .upd_flow     (slice_upd_flow[2]),
    .upd_meter    (slice_upd_meter[2]),
    .upd_meter_en (slice_upd_meter_en[2]),
    .upd_bytes    (slice_upd_bytes[2]),
    .upd_color    (slice_upd_color[2]),
    .res_valid    (slice_res_valid[2]),
    .res_color    (slice_res_color[2]),
    .cmd_valid    (slice_cmd_valid[2]),
    .cmd_op       (slice_cmd_op[2]),
    .cmd_meter    (slice_cmd_meter[2]),
    .cmd_data     (slice_cmd_data[2]),
    .rsp_valid    (slice_rsp_valid[2]),
    .rsp_retry    (slice_rsp_retry[2]),
    .rsp_data     (slice_rsp_data[2]),
    .scan_start   (slice_scan_start[2]),
    .snap_credit  (slice_snap_credit[2]),
    .snap_valid   (slice_snap_valid[2]),
    .snap_second  (slice_snap_second[2]),
    .snap_flow    (slice_snap_flow[2]),
    .snap_data    (slice_snap_data[2]),
    .slice_ready  (slice_ready[2]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[2]),
    .scan_out     (slice_scan_out[2])
  );

  fcm_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .upd_valid    (slice_upd_valid[3]),
    .upd_flow     (slice_upd_flow[3]),
    .upd_meter    (slice_upd_meter[3]),
    .upd_meter_en (slice_upd_meter_en[3]),
    .upd_bytes    (slice_upd_bytes[3]),
    .upd_color    (slice_upd_color[3]),
    .res_valid    (slice_res_valid[3]),
    .res_color    (slice_res_color[3]),
    .cmd_valid    (slice_cmd_valid[3]),
    .cmd_op       (slice_cmd_op[3]),
    .cmd_meter    (slice_cmd_meter[3]),
    .cmd_data     (slice_cmd_data[3]),
    .rsp_valid    (slice_rsp_valid[3]),
    .rsp_retry    (slice_rsp_retry[3]),
    .rsp_data     (slice_rsp_data[3]),
    .scan_start   (slice_scan_start[3]),
    .snap_credit  (slice_snap_credit[3]),
    .snap_valid   (slice_snap_valid[3]),
    .snap_second  (slice_snap_second[3]),
    .snap_flow    (slice_snap_flow[3]),
    .snap_data    (slice_snap_data[3]),
    .slice_ready  (slice_ready[3]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3]),
    .scan_out     (slice_scan_out[3])
  );

  fcm_slice u_slice4 (
    .clk          (clk),
    .rst_n        (slice_rst_n[4]),
    .upd_valid    (slice_upd_valid[4]),
    .upd_flow     (slice_upd_flow[4]),
    .upd_meter    (slice_upd_meter[4]),
    .upd_meter_en (slice_upd_meter_en[4]),
    .upd_bytes    (slice_upd_bytes[4]),
    .upd_color    (slice_upd_color[4]),
    .res_valid    (slice_res_valid[4]),
    .res_color    (slice_res_color[4]),
    .cmd_valid    (slice_cmd_valid[4]),
    .cmd_op       (slice_cmd_op[4]),
    .cmd_meter    (slice_cmd_meter[4]),
    .cmd_data     (slice_cmd_data[4]),
    .rsp_valid    (slice_rsp_valid[4]),
    .rsp_retry    (slice_rsp_retry[4]),
    .rsp_data     (slice_rsp_data[4]),
    .scan_start   (slice_scan_start[4]),
    .snap_credit  (slice_snap_credit[4]),
    .snap_valid   (slice_snap_valid[4]),
    .snap_second  (slice_snap_second[4]),
    .snap_flow    (slice_snap_flow[4]),
    .snap_data    (slice_snap_data[4]),
    .slice_ready  (slice_ready[4]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[4]),
    .scan_out     (slice_scan_out[4])
  );

  fcm_slice u_slice5 (
    .clk          (clk),
    .rst_n        (slice_rst_n[5]),
    .upd_valid    (slice_upd_valid[5]),
    .upd_flow     (slice_upd_flow[5]),
    .upd_meter    (slice_upd_meter[5]),
    .upd_meter_en (slice_upd_meter_en[5]),
    .upd_bytes    (slice_upd_bytes[5]),
    .upd_color    (slice_upd_color[5]),
    .res_valid    (slice_res_valid[5]),
    .res_color    (slice_res_color[5]),
    .cmd_valid    (slice_cmd_valid[5]),
    .cmd_op       (slice_cmd_op[5]),
    .cmd_meter    (slice_cmd_meter[5]),
    .cmd_data     (slice_cmd_data[5]),
    .rsp_valid    (slice_rsp_valid[5]),
    .rsp_retry    (slice_rsp_retry[5]),
    .rsp_data     (slice_rsp_data[5]),
    .scan_start   (slice_scan_start[5]),
    .snap_credit  (slice_snap_credit[5]),
    .snap_valid   (slice_snap_valid[5]),
    .snap_second  (slice_snap_second[5]),
    .snap_flow    (slice_snap_flow[5]),
    .snap_data    (slice_snap_data[5]),
    .slice_ready  (slice_ready[5]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[5]),
    .scan_out     (slice_scan_out[5])
  );

  fcm_slice u_slice6 (
    .clk          (clk),
    .rst_n        (slice_rst_n[6]),
    .upd_valid    (slice_upd_valid[6]),
    .upd_flow     (slice_upd_flow[6]),
    .upd_meter    (slice_upd_meter[6]),
    .upd_meter_en (slice_upd_meter_en[6]),
    .upd_bytes    (slice_upd_bytes[6]),
    .upd_color    (slice_upd_color[6]),
    .res_valid    (slice_res_valid[6]),
    .res_color    (slice_res_color[6]),
    .cmd_valid    (slice_cmd_valid[6]),
    .cmd_op       (slice_cmd_op[6]),
    .cmd_meter    (slice_cmd_meter[6]),
    .cmd_data     (slice_cmd_data[6]),
    .rsp_valid    (slice_rsp_valid[6]),
    .rsp_retry    (slice_rsp_retry[6]),
    .rsp_data     (slice_rsp_data[6]),
    .scan_start   (slice_scan_start[6]),
    .snap_credit  (slice_snap_credit[6]),
    .snap_valid   (slice_snap_valid[6]),
    .snap_second  (slice_snap_second[6]),
    .snap_flow    (slice_snap_flow[6]),
    .snap_data    (slice_snap_data[6]),
    .slice_ready  (slice_ready[6]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[6]),
    .scan_out     (slice_scan_out[6])
  );

  fcm_slice u_slice7 (
    .clk          (clk),
    .rst_n        (slice_rst_n[7]),
    .upd_valid    (slice_upd_valid[7]),
    .upd_flow     (slice_upd_flow[7]),
    .upd_meter    (slice_upd_meter[7]),
    .upd_meter_en (slice_upd_meter_en[7]),
    .upd_bytes    (slice_upd_bytes[7]),
    .upd_color    (slice_upd_color[7]),
    .res_valid    (slice_res_valid[7]),
    .res_color    (slice_res_color[7]),
    .cmd_valid    (slice_cmd_valid[7]),
    .cmd_op       (slice_cmd_op[7]),
    .cmd_meter    (slice_cmd_meter[7]),
    .cmd_data     (slice_cmd_data[7]),
    .rsp_valid    (slice_rsp_valid[7]),
    .rsp_retry    (slice_rsp_retry[7]),
    .rsp_data     (slice_rsp_data[7]),
    .scan_start   (slice_scan_start[7]),
    .snap_credit  (slice_snap_credit[7]),
    .snap_valid   (slice_snap_valid[7]),
    .snap_second  (slice_snap_second[7]),
    .snap_flow    (slice_snap_flow[7]),
    .snap_data    (slice_snap_data[7]),
    .slice_ready  (slice_ready[7]),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[7]),
    .scan_out     (slice_scan_out[7])
  );

  // Chain each core scan chain east along the north row and back west along
  // the south row, so that no link crosses the die. Chain 4 is left low here
  // because the top's own flops are stitched in by the scan flow.
  assign slice_scan_in[0] = scan_in[3:0];
  assign slice_scan_in[1] = slice_scan_out[0];
  assign slice_scan_in[2] = slice_scan_out[1];
  assign slice_scan_in[3] = slice_scan_out[2];
  assign slice_scan_in[7] = slice_scan_out[3];
  assign slice_scan_in[6] = slice_scan_out[7];
  assign slice_scan_in[5] = slice_scan_out[6];
  assign slice_scan_in[4] = slice_scan_out[5];

  assign scan_out = {1'b0, slice_scan_out[4]};

  // East end
  fcm_record_builder u_record_builder (
    .clk          (clk),
    .reset_n      (east_reset_n),
    .scan_en      (scan_en),
    .north_valid  (beat_valid[3]),
    .north_second (beat_second[3]),
    .north_slice  (beat_slice[3]),
    .north_flow   (beat_flow[3]),
    .north_data   (beat_data[3]),
    .north_stall  (north_stall),
    .south_valid  (beat_valid[7]),
    .south_second (beat_second[7]),
    .south_slice  (beat_slice[7]),
    .south_flow   (beat_flow[7]),
    .south_data   (beat_data[7]),
    .south_stall  (south_stall),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .record_last  (record_last),
    .sent_last    (sent_last),
    .pass_done    (pass_done)
  );

  fcm_skid_buffer #(
    .WIDTH (236)
  ) u_skid_buffer (
    .clk       (clk),
    .reset_n   (east_reset_n),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .in_valid  (record_valid),
    .in_ready  (record_ready),
    .in_data   (record_data),
    .in_last   (record_last),
    .out_valid (rec_tvalid),
    .out_ready (rec_tready),
    .out_data  (record_payload),
    .out_last  (rec_tlast),
    .sent_last (sent_last)
  );

  // Reserved record bits read as zero
  assign rec_tdata = {20'd0, record_payload};

endmodule
