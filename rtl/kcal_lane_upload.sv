// Lane upload, tap coefficients and state clear

module kcal_lane_upload
  import kcal_pkg::*;
(
  input  logic                  clk,
  input  logic                  root_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  mbist_en,

  // upload bus
  input  logic                  up_valid,
  input  logic                  up_we,
  input  logic [1:0]            up_table,
  input  logic [ENTRY_BITS-1:0] up_addr,
  input  logic [1:0]            up_quarter,
  input  logic [15:0]           up_wdata,
  input  logic                  up_clear,
  output logic                  up_ack,
  output logic [15:0]           up_rdata,
  output logic                  up_clear_busy,

  // sample traffic
  input  logic                  in_valid,
  input  logic                  sample_read,
  input  logic                  state_write,
  input  logic                  in_flight,
  output logic                  out_clear_drop,

  // macro access
  output logic                  access,
  output logic                  access_write,
  output logic [1:0]            access_table,
  output logic [ENTRY_BITS-1:0] access_address,
  output logic [1:0]            access_quarter,
  output logic [15:0]           access_data,
  output logic                  clear_write,
  output logic [ENTRY_BITS-1:0] clear_address,
  output logic                  history_clear,
  input  logic [63:0]           pedestal_data,
  input  logic [63:0]           gain_data,
  input  logic [15:0]           state_data,

  // lane registers
  output logic [NTAP-1:0][15:0] tap_coefficient,
  output logic                  active
);

  // Every gate of this block also opens while the reset is asserted, so that
  // the reset acts in simulation even where it never has a falling edge.

  // Capture the command, held by the top until the acknowledge
  logic command_clk;

  kcal_clock_gate u_command_gate (
    .clk         (root_clk),
    .enable      (up_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_table <= '0;
      access_address <= '0;
      access_quarter <= '0;
      access_data <= '0;
    end else begin
      access_write <= up_we;
      access_table <= up_table;
      access_address <= up_addr;
      access_quarter <= up_quarter;
      access_data <= up_wdata;
    end
  end

  // Classify the command
  logic pending;
  logic local_command;
  logic register_command;
  logic tap_entry;
  logic port_free;
  logic finish_local;

  assign register_command = (access_table == 2'd3);
  assign tap_entry = (access_quarter == 2'd0) & (32'(access_address) < NTAP);
  assign local_command = mbist_en | register_command | ((access_table == 2'd2) & (access_quarter != 2'd0));
  assign finish_local = pending & local_command;

  // Wait for a free port, since a sample always wins. A state access also
  // waits out every write-back, because a port A read that meets a port B
  // write of its word returns undefined data.
  logic clear_busy;

  assign port_free = ~sample_read & ~((access_table == 2'd2) & state_write);
  assign access = pending & ~local_command & ~clear_busy & port_free;

  // Follow the access to the read-data registers
  logic access_latched;
  logic access_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      access_latched <= 1'b0;
      access_loaded <= 1'b0;
      up_ack <= 1'b0;
    end else begin
      pending <= up_valid | (pending & ~finish_local & ~access);
      access_latched <= access;
      access_loaded <= access_latched;
      up_ack <= finish_local | access_loaded;
    end
  end

  // Write the tap coefficients
  logic tap_write;

  assign tap_write = finish_local & ~mbist_en & register_command & access_write & tap_entry;

  for (genvar tap = 0; tap < NTAP; tap++) begin : g_tap
    logic        tap_clk;
    logic [15:0] coefficient;

    kcal_clock_gate u_gate (
      .clk         (root_clk),
      .enable      ((tap_write & (access_address == ENTRY_BITS'(tap))) | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= '0;
      end else begin
        coefficient <= access_data;
      end
    end

    assign tap_coefficient[tap] = coefficient;
  end

  // Select the read data
  logic [15:0] read_value;
  logic [15:0] register_value;
  logic [15:0] table_value;

  always_comb begin
    register_value = '0;
    for (int tap = 0; tap < NTAP; tap++) begin
      if (tap_entry && (access_address == ENTRY_BITS'(tap))) begin
        register_value = tap_coefficient[tap];
      end
    end
  end

  always_comb begin
    case (access_table)
      2'd0: table_value = pedestal_data[16 * access_quarter +: 16];
      2'd1: table_value = gain_data[16 * access_quarter +: 16];
      default: table_value = state_data;
    endcase
  end

  always_comb begin
    if (access_write) begin
      read_value = '0;
    end else if (finish_local) begin
      read_value = (register_command & ~mbist_en) ? register_value : 16'h0000;
    end else begin
      read_value = table_value;
    end
  end

  logic rdata_clk;

  kcal_clock_gate u_rdata_gate (
    .clk         (root_clk),
    .enable      (finish_local | access_loaded | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_rdata <= '0;
    end else begin
      up_rdata <= read_value;
    end
  end

  // Accept a clear, drain the pipeline, then sweep port B
  logic                  clear_accept;
  logic                  clear_sweep;
  logic                  sweep_start;
  logic                  sweep_last;
  logic [ENTRY_BITS-1:0] clear_count;

  assign clear_accept = up_clear & ~clear_busy & ~mbist_en;
  assign sweep_start = clear_busy & ~clear_sweep & ~in_flight;
  assign sweep_last = clear_sweep & (&clear_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_sweep <= 1'b0;
      out_clear_drop <= 1'b0;
    end else begin
      clear_busy <= clear_accept | (clear_busy & ~sweep_last);
      clear_sweep <= sweep_start | (clear_sweep & ~sweep_last);
      out_clear_drop <= in_valid & clear_busy & ~mbist_en;
    end
  end

  logic count_clk;

  kcal_clock_gate u_count_gate (
    .clk         (root_clk),
    .enable      (clear_sweep | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else begin
      clear_count <= clear_count + 1'b1;
    end
  end

  assign clear_write = clear_sweep;
  assign clear_address = clear_count;
  assign history_clear = sweep_start;
  assign up_clear_busy = clear_busy;

  assign active = pending | access_latched | access_loaded | up_ack | clear_busy | out_clear_drop;

endmodule
