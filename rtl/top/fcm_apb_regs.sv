// APB registers

module fcm_apb_regs (
  input  logic        apb_pclk,
  input  logic        apb_reset_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        scan_enable,
  output logic        command_request,
  output logic [2:0]  command_code,
  output logic [10:0] command_index,
  output logic [63:0] command_data,
  input  logic        command_ack,
  input  logic        response_retry,
  input  logic [63:0] response_data
);

  localparam logic [31:0] ENGINE_ID = 32'h4643_4D31;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_INDEX = 3'd3;
  localparam logic [2:0] REG_DATA_LO = 3'd4;
  localparam logic [2:0] REG_DATA_HI = 3'd5;
  localparam logic [2:0] REG_COMMAND = 3'd6;

  logic        ack_sync;
  logic        pready_reg;
  logic        busy;
  logic        retry;
  logic [2:0]  register;
  logic        address_valid;
  logic        held_register;
  logic        code_valid;
  logic        error;
  logic [31:0] read_value;
  logic        load;
  logic        write;
  logic        finish;
  logic        read_command;
  logic        data_lo_load;
  logic        data_hi_load;
  logic        index_load;
  logic        read_clk;
  logic        data_lo_clk;
  logic        data_hi_clk;
  logic        index_clk;
  logic [31:0] data_lo;
  logic [31:0] data_hi;

  // Synchronize the acknowledge
  sync_2ff u_ack_sync (
    .clk   (apb_pclk),
    .clr_n (apb_reset_n),
    .d     (command_ack),
    .q     (ack_sync)
  );

  // Raise pready one cycle after the domain leaves reset, and drop it with
  // the synchronizer output as soon as apb_presetn falls
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n)
      pready_reg <= 1'b0;
    else
      pready_reg <= 1'b1;
  end

  assign apb_pready = pready_reg && apb_reset_n;

  // Stay busy until the acknowledge has fallen again
  assign busy = command_request || ack_sync;

  // Decode the address
  assign register = apb_paddr[4:2];
  assign address_valid = (apb_paddr[11:5] == 7'd0) && (apb_paddr[1:0] == 2'd0) && (register != 3'd7);
  assign held_register = (register == REG_INDEX) || (register == REG_DATA_LO) || (register == REG_DATA_HI) || (register == REG_COMMAND);
  assign code_valid = (apb_pwdata[2:0] != 3'd0) && (apb_pwdata[2:0] <= 3'd5);

  always_comb begin
    error = !address_valid;
    if (apb_pwrite) begin
      if ((register == REG_ID) || (register == REG_STATUS))
        error = 1'b1;
      if (held_register && busy)
        error = 1'b1;
      if ((register == REG_COMMAND) && !code_valid)
        error = 1'b1;
    end
  end

  always_comb begin
    case (register)
      REG_ID:      read_value = ENGINE_ID;
      REG_CTRL:    read_value = {31'd0, scan_enable};
      REG_STATUS:  read_value = {30'd0, retry, busy};
      REG_INDEX:   read_value = {21'd0, command_index};
      REG_DATA_LO: read_value = data_lo;
      REG_DATA_HI: read_value = data_hi;
      default:     read_value = 32'd0;
    endcase
  end

  // Register the response in the setup phase, and again while an access
  // waits for the end of reset, so that it completes with correct data
  assign load = apb_psel && (!apb_penable || !apb_pready);

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n)
      apb_pslverr <= 1'b0;
    else if (load)
      apb_pslverr <= error;
  end

  clock_gate u_read_gate (
    .clk     (apb_pclk),
    .en      (load || !apb_reset_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!apb_reset_n || apb_pwrite || error)
      apb_prdata <= '0;
    else
      apb_prdata <= read_value;
  end

  // Apply a write at the end of its access phase unless it was refused
  assign write = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr;

  // Take the result when the acknowledge arrives
  assign finish = command_request && ack_sync;
  assign read_command = command_code != 3'd1;

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      scan_enable <= 1'b0;
      command_request <= 1'b0;
      command_code <= '0;
      retry <= 1'b0;
    end else begin
      if (write && (register == REG_CTRL))
        scan_enable <= apb_pwdata[0];
      if (write && (register == REG_COMMAND)) begin
        command_code <= apb_pwdata[2:0];
        command_request <= 1'b1;
        retry <= 1'b0;
      end else if (finish) begin
        command_request <= 1'b0;
        retry <= read_command && response_retry;
      end
    end
  end

  // Load the index and data registers
  assign index_load = write && (register == REG_INDEX);
  assign data_lo_load = (write && (register == REG_DATA_LO)) || (finish && read_command && !response_retry);
  assign data_hi_load = (write && (register == REG_DATA_HI)) || (finish && read_command && !response_retry);

  clock_gate u_index_gate (
    .clk     (apb_pclk),
    .en      (index_load || !apb_reset_n),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!apb_reset_n)
      command_index <= '0;
    else
      command_index <= apb_pwdata[10:0];
  end

  clock_gate u_data_lo_gate (
    .clk     (apb_pclk),
    .en      (data_lo_load || !apb_reset_n),
    .test_en (scan_en),
    .gclk    (data_lo_clk)
  );

  always_ff @(posedge data_lo_clk) begin
    if (!apb_reset_n)
      data_lo <= '0;
    else if (finish)
      data_lo <= response_data[31:0];
    else
      data_lo <= apb_pwdata;
  end

  clock_gate u_data_hi_gate (
    .clk     (apb_pclk),
    .en      (data_hi_load || !apb_reset_n),
    .test_en (scan_en),
    .gclk    (data_hi_clk)
  );

  always_ff @(posedge data_hi_clk) begin
    if (!apb_reset_n)
      data_hi <= '0;
    else if (finish)
      data_hi <= response_data[63:32];
    else
      data_hi <= apb_pwdata;
  end

  assign command_data = {data_hi, data_lo};

endmodule
