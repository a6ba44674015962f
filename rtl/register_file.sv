// Configuration, status and traffic registers

module register_file
  import ring_stop_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // from the reg_clk side
  input  logic                       request_level,
  input  logic                       hold_write,
  input  logic [11:0]                hold_address,
  input  logic [31:0]                hold_data,

  // to the reg_clk side
  output logic                       core_ready,
  output logic                       acknowledge_level,
  output logic [31:0]                read_data,

  // status
  input  logic                       starved,
  input  logic                       throttled,
  input  logic                       eject_reserved,
  input  logic [LANES-1:0]           swap_reserved,

  // traffic events
  input  logic                       event_inject,
  input  logic                       event_eject,
  input  logic [2:0]                 event_swaps,
  input  logic [2:0]                 event_deflects,

  // configuration
  output logic                       config_enable,
  output logic [STOP_BITS-1:0]       config_stop_id,
  output logic [LOOP_BITS-1:0]       config_loop_threshold,
  output logic [STARVATION_BITS-1:0] config_starvation_threshold,
  output logic                       decision_enable,
  output logic [STOP_BITS-1:0]       decision_stop_id
);

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_LOOP_THRESHOLD = 12'h001;
  localparam logic [11:0] ADDRESS_STARVATION_THRESHOLD = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS = 12'h003;
  localparam logic [11:0] ADDRESS_FIRST_COUNT = 12'h004;

  localparam int COUNTERS = 4;

  localparam logic [LOOP_BITS-1:0] LOOP_THRESHOLD_RESET = 4'd8;
  localparam logic [STARVATION_BITS-1:0] STARVATION_THRESHOLD_RESET = 16'd256;

  logic request_seen;
  logic access_start;
  logic access_pending;
  logic access_performed;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic write_strobe;

  logic control_enable;
  logic [STOP_BITS-1:0] control_stop_id;
  logic [LOOP_BITS-1:0] loop_threshold;
  logic [STARVATION_BITS-1:0] starvation_threshold;
  logic [COUNTERS-1:0][31:0] traffic_count;
  logic [COUNTERS-1:0][2:0] traffic_increment;
  logic [COUNTERS-1:0] count_clear;
  logic [31:0] read_value;

  // Keep the STATUS write strobe, its bit 2 and the tie of the reserved bit,
  // which the revision A1 sticky flag is wired to by a metal-only change.
  (* keep *) logic status_write;
  (* keep *) logic status_write_data;
  (* keep *) logic status_reserved;

  // synchronize the request level
  sync_level u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .level_in(request_level),
    .level_out(request_seen)
  );

  // core ready level for the reg_clk side
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // start an access once for each request
  assign access_start = request_seen && !acknowledge_level && !access_pending;
  assign access_performed = access_pending && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= access_start;
    end
  end

  // The acknowledge level marks the request as performed until the request
  // level falls. Neither it nor the request synchronizer takes the core
  // reset, because the reg_clk side may still capture the read data of that
  // acknowledge, so the access must not run again. An access that the core
  // reset stops before it is performed runs once after the reset. At
  // power-up the register reset holds the request level low.
  always_ff @(posedge clk) begin
    if (access_performed) begin
      acknowledge_level <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  // capture the held access
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_data <= hold_data;
    end
  end

  // write strobes
  assign write_strobe = access_pending && access_write;
  assign status_write = write_strobe && (access_address == ADDRESS_STATUS);
  assign status_write_data = access_data[2];

  // tie the reserved status bit
  tie_low u_status_tie (
    .value(status_reserved)
  );

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable <= 1'b0;
      control_stop_id <= '0;
      loop_threshold <= LOOP_THRESHOLD_RESET;
      starvation_threshold <= STARVATION_THRESHOLD_RESET;
    end else if (write_strobe) begin
      if (access_address == ADDRESS_CONTROL) begin
        control_enable <= access_data[0];
        control_stop_id <= access_data[13:8];
      end
      if (access_address == ADDRESS_LOOP_THRESHOLD) begin
        loop_threshold <= access_data[LOOP_BITS-1:0];
      end
      if (access_address == ADDRESS_STARVATION_THRESHOLD) begin
        starvation_threshold <= access_data[STARVATION_BITS-1:0];
      end
    end
  end

  // Copy the configuration once more before it fans out to the lanes, the
  // allocator and the throttle. The interface allows two cycles for a change.
  always_ff @(posedge clk) begin
    if (rst) begin
      config_enable <= 1'b0;
      config_stop_id <= '0;
      config_loop_threshold <= LOOP_THRESHOLD_RESET;
      config_starvation_threshold <= STARVATION_THRESHOLD_RESET;
    end else begin
      config_enable <= control_enable;
      config_stop_id <= control_stop_id;
      config_loop_threshold <= loop_threshold;
      config_starvation_threshold <= starvation_threshold;
    end
  end

  // The lanes compare a flit's destination with config_stop_id as they take
  // it, and the allocator and the throttle decide for it one cycle later.
  // Give those a copy one cycle behind, so that every flit and token of one
  // cycle is decided under the setting that the lanes compared it with.
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_enable <= 1'b0;
      decision_stop_id <= '0;
    end else begin
      decision_enable <= config_enable;
      decision_stop_id <= config_stop_id;
    end
  end

  // traffic counters, a write clears
  assign traffic_increment[0] = {2'b00, event_inject};
  assign traffic_increment[1] = {2'b00, event_eject};
  assign traffic_increment[2] = event_swaps;
  assign traffic_increment[3] = event_deflects;

  for (genvar index = 0; index < COUNTERS; index++) begin : counter
    assign count_clear[index] = write_strobe && (access_address == ADDRESS_FIRST_COUNT + 12'(index));

    always_ff @(posedge clk) begin
      if (rst) begin
        traffic_count[index] <= '0;
      end else if (count_clear[index]) begin
        traffic_count[index] <= '0;
      end else begin
        traffic_count[index] <= traffic_count[index] + 32'(traffic_increment[index]);
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_CONTROL: begin
        read_value[0] = control_enable;
        read_value[13:8] = control_stop_id;
      end
      ADDRESS_LOOP_THRESHOLD: begin
        read_value[LOOP_BITS-1:0] = loop_threshold;
      end
      ADDRESS_STARVATION_THRESHOLD: begin
        read_value[STARVATION_BITS-1:0] = starvation_threshold;
      end
      ADDRESS_STATUS: begin
        read_value[0] = starved;
        read_value[1] = throttled;
        read_value[2] = status_reserved;
        read_value[3] = eject_reserved;
        read_value[7:4] = swap_reserved;
      end
      ADDRESS_FIRST_COUNT: begin
        read_value = traffic_count[0];
      end
      ADDRESS_FIRST_COUNT + 12'd1: begin
        read_value = traffic_count[1];
      end
      ADDRESS_FIRST_COUNT + 12'd2: begin
        read_value = traffic_count[2];
      end
      ADDRESS_FIRST_COUNT + 12'd3: begin
        read_value = traffic_count[3];
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Read data holds from the access until the next one, and no reset clears
  // it, so it stays stable while the reg_clk side captures it.
  always_ff @(posedge clk) begin
    if (access_performed) begin
      read_data <= read_value;
    end
  end

endmodule
