// Behavioural slice stand-in

module fcm_slice #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [8:0]  upd_flow,
  input  logic [7:0]  upd_meter,
  input  logic        upd_meter_en,
  input  logic [15:0] upd_bytes,
  input  logic [1:0]  upd_color,
  output logic        res_valid,
  output logic [1:0]  res_color,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [7:0]  cmd_meter,
  input  logic [31:0] cmd_data,
  output logic        rsp_valid,
  output logic        rsp_retry,
  output logic [31:0] rsp_data,
  input  logic        scan_start,
  input  logic        snap_credit,
  output logic        snap_valid,
  output logic        snap_second,
  output logic [8:0]  snap_flow,
  output logic [95:0] snap_data,
  output logic        slice_ready,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Same reset timing as the real slice: the copy reads 2^64-2 in the first
  // cycle of slice_ready, 128 cycles after the registered reset is released.
  localparam logic [63:0] TIME_AT_RESET = 64'hFFFF_FFFF_FFFF_FF7E;

  // A state read of local meter 254 waits as one under a one-bank flood
  // would, and then ends with retry. Meter 255 retries at once.
  localparam logic [6:0] READ_DELAY = 7'd5;
  localparam logic [6:0] FLOOD_DELAY = 7'd64;

  logic        reset_n;
  logic [63:0] time_now;
  logic [7:0]  clear_count;
  logic [5:0]  pipe_valid;
  logic [1:0]  pipe_color [6];
  logic [63:0] byte_count [512];
  logic [63:0] packet_count [512];
  logic [63:0] config_word [256];
  logic [31:0] write_low;
  logic [6:0]  read_delay;
  logic [1:0]  read_op;
  logic [7:0]  read_meter;
  logic        read_high;
  logic        scanning;
  logic [9:0]  scan_index;
  logic        send_second;
  logic [2:0]  credits;
  logic [15:0] lfsr;
  logic [1:0]  metered_color;
  logic        take_snapshot;
  logic [63:0] snap_time;
  logic [8:0]  snap_index;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Clear for 128 cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_now <= TIME_AT_RESET;
      clear_count <= '0;
      slice_ready <= 1'b0;
    end else begin
      time_now <= time_now + 64'd1;
      if (clear_count != 8'd128)
        clear_count <= clear_count + 8'd1;
      slice_ready <= clear_count == 8'd127 || slice_ready;
      if (clear_count < 8'd128) begin
        byte_count[clear_count[6:0]] <= '0;
        byte_count[{2'd1, clear_count[6:0]}] <= '0;
        byte_count[{2'd2, clear_count[6:0]}] <= '0;
        byte_count[{2'd3, clear_count[6:0]}] <= '0;
        packet_count[clear_count[6:0]] <= '0;
        packet_count[{2'd1, clear_count[6:0]}] <= '0;
        packet_count[{2'd2, clear_count[6:0]}] <= '0;
        packet_count[{2'd3, clear_count[6:0]}] <= '0;
        config_word[clear_count[6:0]] <= '0;
        config_word[{1'b1, clear_count[6:0]}] <= '0;
      end
    end
  end

  // Fixed six-cycle color pipe. A metered update gets (bytes + meter) mod 3.
  assign metered_color = 2'(({8'd0, upd_bytes} + {16'd0, upd_meter}) % 24'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[4:0], upd_valid};
      pipe_color[0] <= upd_meter_en ? metered_color : (upd_color == 2'd3 ? 2'd0 : upd_color);
      for (int i = 1; i < 6; i++)
        pipe_color[i] <= pipe_color[i-1];
      if (upd_valid && clear_count == 8'd128) begin
        byte_count[upd_flow] <= byte_count[upd_flow] + {48'd0, upd_bytes};
        packet_count[upd_flow] <= packet_count[upd_flow] + 64'd1;
      end
    end
  end

  assign res_valid = pipe_valid[5];
  assign res_color = pipe_color[5];

  // Commands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_delay <= '0;
      read_high <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_retry <= 1'b0;
      rsp_data <= '0;
    end else begin
      rsp_valid <= 1'b0;
      rsp_retry <= 1'b0;
      rsp_data <= '0;
      if (cmd_valid && cmd_op == 2'd0)
        write_low <= cmd_data;
      if (cmd_valid && cmd_op == 2'd1)
        config_word[cmd_meter] <= {cmd_data, write_low};
      if (cmd_valid && cmd_op[1]) begin
        read_delay <= (cmd_op == 2'd3 && cmd_meter == 8'd254) ? FLOOD_DELAY : READ_DELAY;
        read_op <= cmd_op;
        read_meter <= cmd_meter;
      end
      if (read_delay != 7'd0) begin
        read_delay <= read_delay - 7'd1;
        if (read_delay == 7'd1) begin
          rsp_valid <= 1'b1;
          if (read_op == 2'd3 && read_meter[7:1] == 7'h7F)
            rsp_retry <= 1'b1;
          else if (read_op == 2'd2)
            rsp_data <= config_word[read_meter][31:0];
          else
            rsp_data <= {24'h5A5A5A, read_meter};
          read_high <= !(read_op == 2'd3 && read_meter[7:1] == 7'h7F);
        end
      end
      if (read_high) begin
        read_high <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_data <= read_op == 2'd2 ? config_word[read_meter][63:32] : {24'hC3C3C3, read_meter};
      end
    end
  end

  // Scanner, throttled by a pseudo-random pattern and by credits
  assign take_snapshot = scanning && !send_second && credits >= 3'd2 && lfsr[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scanning <= 1'b0;
      scan_index <= '0;
      send_second <= 1'b0;
      credits <= 3'd4;
      lfsr <= 16'hACE1;
      snap_valid <= 1'b0;
      snap_second <= 1'b0;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      snap_valid <= 1'b0;
      snap_second <= 1'b0;
      if (scan_start) begin
        scanning <= 1'b1;
        scan_index <= '0;
      end
      if (take_snapshot) begin
        snap_valid <= 1'b1;
        snap_flow <= scan_index[8:0];
        snap_data <= {time_now[31:0], byte_count[scan_index[8:0]]};
        snap_time <= time_now;
        snap_index <= scan_index[8:0];
        send_second <= 1'b1;
        scan_index <= scan_index + 10'd1;
        if (scan_index == 10'd511)
          scanning <= 1'b0;
      end
      if (send_second) begin
        snap_valid <= 1'b1;
        snap_second <= 1'b1;
        snap_data <= {snap_time[63:32], packet_count[snap_index]};
        send_second <= 1'b0;
      end
      credits <= credits - (take_snapshot ? 3'd2 : 3'd0) + {2'd0, snap_credit};
    end
  end

  // One scan flop per chain
  always_ff @(posedge clk) begin
    if (scan_en)
      scan_out <= scan_in;
  end

endmodule
