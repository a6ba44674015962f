// Hartland-RS ring stop

module ring_stop
  import ring_stop_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                reg_clk,
  input  logic                                reg_rst_n,

  // rings
  input  logic                                ring_in_valid_0,
  input  logic [FLIT_BITS-1:0]                ring_in_flit_0,
  input  logic                                ring_in_valid_1,
  input  logic [FLIT_BITS-1:0]                ring_in_flit_1,
  input  logic                                ring_in_valid_2,
  input  logic [FLIT_BITS-1:0]                ring_in_flit_2,
  input  logic                                ring_in_valid_3,
  input  logic [FLIT_BITS-1:0]                ring_in_flit_3,
  output logic                                ring_out_valid_0,
  output logic [FLIT_BITS-1:0]                ring_out_flit_0,
  output logic                                ring_out_valid_1,
  output logic [FLIT_BITS-1:0]                ring_out_flit_1,
  output logic                                ring_out_valid_2,
  output logic [FLIT_BITS-1:0]                ring_out_flit_2,
  output logic                                ring_out_valid_3,
  output logic [FLIT_BITS-1:0]                ring_out_flit_3,

  // throttle channel
  input  logic                                throttle_in_valid,
  input  logic [STOP_BITS-1:0]                throttle_in_stop,
  input  logic [HOP_BITS-1:0]                 throttle_in_hops,
  output logic                                throttle_out_valid,
  output logic [STOP_BITS-1:0]                throttle_out_stop,
  output logic [HOP_BITS-1:0]                 throttle_out_hops,

  // tile
  input  logic [INJECT_CLASSES-1:0]           tile_inject_valid,
  output logic [INJECT_CLASSES-1:0]           tile_inject_ready,
  input  logic [FLIT_BITS*INJECT_CLASSES-1:0] tile_inject_flit,
  output logic                                tile_eject_valid,
  input  logic                                tile_eject_ready,
  output logic [FLIT_BITS-1:0]                tile_eject_flit,

  // register port
  input  logic                                reg_req,
  output logic                                reg_ack,
  input  logic                                reg_write,
  input  logic [11:0]                         reg_addr,
  input  logic [31:0]                         reg_wdata,
  output logic [31:0]                         reg_rdata,

  // scan
  input  logic                                scan_en,
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  logic core_reset;
  logic register_reset;

  logic config_enable;
  logic [STOP_BITS-1:0] config_stop_id;
  logic [LOOP_BITS-1:0] config_loop_threshold;
  logic [STARVATION_BITS-1:0] config_starvation_threshold;
  logic decision_enable;
  logic [STOP_BITS-1:0] decision_stop_id;

  logic [LANES-1:0] arrival_valid;
  logic [LANES-1:0][HEADER_BITS-1:0] arrival_header;
  logic [LANES-1:0] arrival_here;
  logic [LANES-1:0] arrival_at_threshold;

  logic [LANES-1:0] ctl_out_own;
  logic [LANES-1:0] ctl_out_north;
  logic [LANES-1:0] ctl_out_south;
  logic [LANES-1:0] ctl_out_buffer;
  logic [LANES-1:0] ctl_out_inject;
  logic [LANES-1:0] ctl_loop_increment;
  logic [LANES-1:0] ctl_buffer_write_head;
  logic [LANES-1:0] ctl_buffer_write_memory;
  logic [LANES-1:0] ctl_buffer_write_from_north;
  logic [LANES-1:0] ctl_buffer_read;
  logic [LANES-1:0] ctl_eject;

  logic [LANES-1:0][FLIT_BITS-1:0] lane_flit_north;
  logic [LANES-1:0][FLIT_BITS-1:0] lane_flit_south;

  logic [2*INJECT_CLASSES-1:0] inject_head_valid;
  logic [2*INJECT_CLASSES*HEADER_BITS-1:0] inject_head_header;
  logic [INJECT_CLASSES-1:0] inject_popped;
  logic eject_freed;
  logic ctl_inject_pop;
  logic [1:0] ctl_inject_class;
  logic ctl_eject_write;
  logic [FLIT_BITS-1:0] inject_flit;
  logic [FLIT_BITS-1:0] eject_flit;

  logic inject_waiting;
  logic inject_placed;
  logic [LANES-1:0] buffer_waiting;
  logic [LANES-1:0] buffer_placed;
  logic inject_allowed;
  logic starved;
  logic throttled;

  // The revision A1 sticky flag is set from this event, so synthesis must
  // keep it although nothing in A0 reads it.
  (* keep *) logic token_inserted;

  logic event_inject;
  logic event_eject;
  logic [2:0] event_swaps;
  logic [2:0] event_deflects;
  logic eject_reserved;
  logic [LANES-1:0] swap_reserved;

  logic request_level;
  logic hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_data;
  logic core_ready;
  logic acknowledge_level;
  logic [31:0] read_data;

  // resets
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset(core_reset)
  );

  reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .reset(register_reset)
  );

  // lanes, north is the next higher lane
  ring_lane u_lane0 (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .ring_in_valid(ring_in_valid_0),
    .ring_in_flit(ring_in_flit_0),
    .ring_out_valid(ring_out_valid_0),
    .ring_out_flit(ring_out_flit_0),
    .stop_id(config_stop_id),
    .loop_threshold(config_loop_threshold),
    .arrival_valid(arrival_valid[0]),
    .arrival_header(arrival_header[0]),
    .arrival_here(arrival_here[0]),
    .arrival_at_threshold(arrival_at_threshold[0]),
    .ctl_out_own(ctl_out_own[0]),
    .ctl_out_north(ctl_out_north[0]),
    .ctl_out_south(ctl_out_south[0]),
    .ctl_out_buffer(ctl_out_buffer[0]),
    .ctl_out_inject(ctl_out_inject[0]),
    .ctl_loop_increment(ctl_loop_increment[0]),
    .ctl_buffer_write_head(ctl_buffer_write_head[0]),
    .ctl_buffer_write_memory(ctl_buffer_write_memory[0]),
    .ctl_buffer_write_from_north(ctl_buffer_write_from_north[0]),
    .ctl_buffer_read(ctl_buffer_read[0]),
    .flit_out_north(lane_flit_north[0]),
    .flit_out_south(lane_flit_south[0]),
    .swap_in_north(lane_flit_south[1]),
    .swap_in_south('0),
    .inject_flit(inject_flit)
  );

  ring_lane u_lane1 (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]),
    .ring_in_valid(ring_in_valid_1),
    .ring_in_flit(ring_in_flit_1),
    .ring_out_valid(ring_out_valid_1),
    .ring_out_flit(ring_out_flit_1),
    .stop_id(config_stop_id),
    .loop_threshold(config_loop_threshold),
    .arrival_valid(arrival_valid[1]),
    .arrival_header(arrival_header[1]),
    .arrival_here(arrival_here[1]),
    .arrival_at_threshold(arrival_at_threshold[1]),
    .ctl_out_own(ctl_out_own[1]),
    .ctl_out_north(ctl_out_north[1]),
    .ctl_out_south(ctl_out_south[1]),
    .ctl_out_buffer(ctl_out_buffer[1]),
    .ctl_out_inject(ctl_out_inject[1]),
    .ctl_loop_increment(ctl_loop_increment[1]),
    .ctl_buffer_write_head(ctl_buffer_write_head[1]),
    .ctl_buffer_write_memory(ctl_buffer_write_memory[1]),
    .ctl_buffer_write_from_north(ctl_buffer_write_from_north[1]),
    .ctl_buffer_read(ctl_buffer_read[1]),
    .flit_out_north(lane_flit_north[1]),
    .flit_out_south(lane_flit_south[1]),
    .swap_in_north(lane_flit_south[2]),
    .swap_in_south(lane_flit_north[0]),
    .inject_flit(inject_flit)
  );

  ring_lane u_lane2 (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2]),
    .ring_in_valid(ring_in_valid_2),
    .ring_in_flit(ring_in_flit_2),
    .ring_out_valid(ring_out_valid_2),
    .ring_out_flit(ring_out_flit_2),
    .stop_id(config_stop_id),
    .loop_threshold(config_loop_threshold),
    .arrival_valid(arrival_valid[2]),
    .arrival_header(arrival_header[2]),
    .arrival_here(arrival_here[2]),
    .arrival_at_threshold(arrival_at_threshold[2]),
    .ctl_out_own(ctl_out_own[2]),
    .ctl_out_north(ctl_out_north[2]),
    .ctl_out_south(ctl_out_south[2]),
    .ctl_out_buffer(ctl_out_buffer[2]),
    .ctl_out_inject(ctl_out_inject[2]),
    .ctl_loop_increment(ctl_loop_increment[2]),
    .ctl_buffer_write_head(ctl_buffer_write_head[2]),
    .ctl_buffer_write_memory(ctl_buffer_write_memory[2]),
    .ctl_buffer_write_from_north(ctl_buffer_write_from_north[2]),
    .ctl_buffer_read(ctl_buffer_read[2]),
    .flit_out_north(lane_flit_north[2]),
    .flit_out_south(lane_flit_south[2]),
    .swap_in_north(lane_flit_south[3]),
    .swap_in_south(lane_flit_north[1]),
    .inject_flit(inject_flit)
  );

  ring_lane u_lane3 (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3]),
    .ring_in_valid(ring_in_valid_3),
    .ring_in_flit(ring_in_flit_3),
    .ring_out_valid(ring_out_valid_3),
    .ring_out_flit(ring_out_flit_3),
    .stop_id(config_stop_id),
    .loop_threshold(config_loop_threshold),
    .arrival_valid(arrival_valid[3]),
    .arrival_header(arrival_header[3]),
    .arrival_here(arrival_here[3]),
    .arrival_at_threshold(arrival_at_threshold[3]),
    .ctl_out_own(ctl_out_own[3]),
    .ctl_out_north(ctl_out_north[3]),
    .ctl_out_south(ctl_out_south[3]),
    .ctl_out_buffer(ctl_out_buffer[3]),
    .ctl_out_inject(ctl_out_inject[3]),
    .ctl_loop_increment(ctl_loop_increment[3]),
    .ctl_buffer_write_head(ctl_buffer_write_head[3]),
    .ctl_buffer_write_memory(ctl_buffer_write_memory[3]),
    .ctl_buffer_write_from_north(ctl_buffer_write_from_north[3]),
    .ctl_buffer_read(ctl_buffer_read[3]),
    .flit_out_north(lane_flit_north[3]),
    .flit_out_south(lane_flit_south[3]),
    .swap_in_north('0),
    .swap_in_south(lane_flit_north[2]),
    .inject_flit(inject_flit)
  );
  // tile queues
  tile_queues u_queues (
    .clk(clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .scan_in(scan_in[10:4]),
    .scan_out(scan_out[10:4]),
    .tile_inject_valid(tile_inject_valid),
    .tile_inject_ready(tile_inject_ready),
    .tile_inject_flit(tile_inject_flit),
    .tile_eject_valid(tile_eject_valid),
    .tile_eject_ready(tile_eject_ready),
    .tile_eject_flit(tile_eject_flit),
    .inject_head_valid(inject_head_valid),
    .inject_head_header(inject_head_header),
    .ctl_inject_pop(ctl_inject_pop),
    .ctl_inject_class(ctl_inject_class),
    .inject_flit(inject_flit),
    .inject_popped(inject_popped),
    .eject_write(ctl_eject_write),
    .eject_flit(eject_flit),
    .eject_freed(eject_freed)
  );

  // eject path from the home lane
  eject_chain u_eject_chain (
    .lane_flit(lane_flit_north),
    .lane_eject(ctl_eject),
    .eject_flit(eject_flit)
  );

  // allocator
  ring_allocator u_allocator (
    .clk(clk),
    .rst(core_reset),
    .enable(decision_enable),
    .stop_id(decision_stop_id),
    .arrival_valid(arrival_valid),
    .arrival_header(arrival_header),
    .arrival_here(arrival_here),
    .arrival_at_threshold(arrival_at_threshold),
    .inject_head_valid(inject_head_valid),
    .inject_head_header(inject_head_header),
    .inject_popped(inject_popped),
    .eject_freed(eject_freed),
    .inject_allowed(inject_allowed),
    .ctl_out_own(ctl_out_own),
    .ctl_out_north(ctl_out_north),
    .ctl_out_south(ctl_out_south),
    .ctl_out_buffer(ctl_out_buffer),
    .ctl_out_inject(ctl_out_inject),
    .ctl_loop_increment(ctl_loop_increment),
    .ctl_buffer_write_head(ctl_buffer_write_head),
    .ctl_buffer_write_memory(ctl_buffer_write_memory),
    .ctl_buffer_write_from_north(ctl_buffer_write_from_north),
    .ctl_buffer_read(ctl_buffer_read),
    .ctl_eject(ctl_eject),
    .ctl_inject_pop(ctl_inject_pop),
    .ctl_inject_class(ctl_inject_class),
    .ctl_eject_write(ctl_eject_write),
    .inject_waiting(inject_waiting),
    .inject_placed(inject_placed),
    .buffer_waiting(buffer_waiting),
    .buffer_placed(buffer_placed),
    .event_inject(event_inject),
    .event_eject(event_eject),
    .event_swaps(event_swaps),
    .event_deflects(event_deflects),
    .eject_reserved(eject_reserved),
    .swap_reserved(swap_reserved)
  );

  // starvation and throttle
  throttle_control u_throttle (
    .clk(clk),
    .rst(core_reset),
    .enable(decision_enable),
    .stop_id(decision_stop_id),
    .starvation_threshold(config_starvation_threshold),
    .throttle_in_valid(throttle_in_valid),
    .throttle_in_stop(throttle_in_stop),
    .throttle_in_hops(throttle_in_hops),
    .throttle_out_valid(throttle_out_valid),
    .throttle_out_stop(throttle_out_stop),
    .throttle_out_hops(throttle_out_hops),
    .inject_waiting(inject_waiting),
    .inject_placed(inject_placed),
    .buffer_waiting(buffer_waiting),
    .buffer_placed(buffer_placed),
    .inject_allowed(inject_allowed),
    .starved(starved),
    .throttled(throttled),
    .token_inserted(token_inserted)
  );

  // register port
  register_bridge u_register_bridge (
    .reg_clk(reg_clk),
    .reg_reset(register_reset),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .core_ready(core_ready),
    .acknowledge_level(acknowledge_level),
    .read_data(read_data)
  );

  register_file u_register_file (
    .clk(clk),
    .rst(core_reset),
    .request_level(request_level),
    .hold_write(hold_write),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .core_ready(core_ready),
    .acknowledge_level(acknowledge_level),
    .read_data(read_data),
    .starved(starved),
    .throttled(throttled),
    .eject_reserved(eject_reserved),
    .swap_reserved(swap_reserved),
    .event_inject(event_inject),
    .event_eject(event_eject),
    .event_swaps(event_swaps),
    .event_deflects(event_deflects),
    .config_enable(config_enable),
    .config_stop_id(config_stop_id),
    .config_loop_threshold(config_loop_threshold),
    .config_starvation_threshold(config_starvation_threshold),
    .decision_enable(decision_enable),
    .decision_stop_id(decision_stop_id)
  );

  // The top's own chains are stitched after synthesis. Its clk flops go
  // ahead of tile_queues' chains, and its reg_clk flops form chain 11.
  assign scan_out[11] = 1'b0;

endmodule
