module tusk_eq_ahb (
  input  logic        clk_fabric,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        command_send,
  output logic [8:0]  command_data,
  input  logic        command_idle,
  input  logic        status_update,
  input  logic [19:0] status_data,
  input  logic        core_in_reset
);

  localparam logic [31:0] IDENTIFIER = 32'h5445_5131;

  logic transfer;
  logic address_fault;
  logic register_space;
  logic [1:0] register_index;
  logic select_config;
  logic select_command;
  logic checked_write;
  logic [31:0] read_data;

  logic config_write;
  logic command_write;
  logic exponent_fault;
  logic start;
  logic start_fault;
  logic start_accept;
  logic write_fault;

  logic [2:0] forgetting_exponent;
  logic [1:0] window_slot;
  logic start_pending;
  logic command_waiting;
  logic status_valid;
  logic status_answer;
  logic pending;
  logic valid;
  logic busy;
  logic [3:0] start_sequence;
  logic [31:0] config_register;
  logic [31:0] status_register;

  // address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_fault = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);
  assign register_space = (ahb_haddr[11:4] == 8'd0);
  assign register_index = ahb_haddr[3:2];
  assign select_config = register_space && (register_index == 2'd0);
  assign select_command = register_space && (register_index == 2'd1);
  assign checked_write = ahb_hwrite && !address_fault && (select_config || select_command);

  // the flags take a new status word and the core reset one cycle after status_data and core_in_reset show
  // them, so STATUS applies both in that cycle
  assign status_answer = status_update && (status_data[3:0] == command_data[8:5]);
  assign pending = start_pending && !status_answer && !core_in_reset;
  assign valid = (status_valid || status_update) && !core_in_reset;
  assign busy = pending || (valid && status_data[4]) || (!valid && !core_in_reset);

  // register views
  assign config_register = {22'd0, window_slot, 5'd0, forgetting_exponent};
  assign status_register = {8'd0, status_data[19:12], valid, 1'b0, status_data[11:6], status_data[3:0], status_data[5],
                            core_in_reset, pending, busy};

  always_comb begin
    read_data = 32'd0;
    if (register_space) begin
      case (register_index)
        2'd0: read_data = config_register;
        2'd2: read_data = status_register;
        2'd3: read_data = IDENTIFIER;
        default: read_data = 32'd0;
      endcase
    end
  end

  // data phase checks
  assign exponent_fault = (ahb_hwdata[2:0] < 3'd3);
  assign start = command_write && ahb_hwdata[0];
  assign start_fault = busy || core_in_reset;
  assign start_accept = start && !start_fault;
  assign write_fault = (config_write && exponent_fault) || (start && start_fault);

  // CONFIG and COMMAND writes take one wait state, because their ERROR depends on HWDATA and the AHB-Lite
  // input and output budgets leave no time for a path from HWDATA to HREADYOUT
  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      config_write <= 1'b0;
      command_write <= 1'b0;
    end else if (config_write || command_write) begin
      ahb_hreadyout <= !write_fault;
      ahb_hresp <= write_fault;
      config_write <= 1'b0;
      command_write <= 1'b0;
    end else if (ahb_hresp && !ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (transfer) begin
      ahb_hreadyout <= !address_fault && !checked_write;
      ahb_hresp <= address_fault;
      config_write <= checked_write && select_config;
      command_write <= checked_write && select_command;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (transfer && !ahb_hwrite) begin
      ahb_hrdata <= read_data;
    end
  end

  // configuration
  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      forgetting_exponent <= 3'd5;
      window_slot <= 2'd0;
    end else if (config_write && !exponent_fault) begin
      forgetting_exponent <= ahb_hwdata[2:0];
      window_slot <= ahb_hwdata[9:8];
    end
  end

  // a command carries the sequence number after the last one reported, so it never matches the number that
  // the core already shows, even after a reset of either domain alone
  assign start_sequence = status_data[3:0] + 4'd1;
  assign command_send = command_waiting && command_idle;

  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      command_data <= 9'd0;
    end else if (start_accept) begin
      command_data <= {start_sequence, window_slot, forgetting_exponent};
    end
  end

  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      start_pending <= 1'b0;
      command_waiting <= 1'b0;
    end else if (core_in_reset) begin
      start_pending <= 1'b0;
      command_waiting <= 1'b0;
    end else if (start_accept) begin
      start_pending <= 1'b1;
      command_waiting <= 1'b1;
    end else begin
      if (status_answer) begin
        start_pending <= 1'b0;
      end
      if (command_send) begin
        command_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fabric or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      status_valid <= 1'b0;
    end else if (core_in_reset) begin
      status_valid <= 1'b0;
    end else if (status_update) begin
      status_valid <= 1'b1;
    end
  end

endmodule
