// Tile inject and eject queues

module tile_queues
  import ring_stop_pkg::*;
#(
  parameter int CLASSES = INJECT_CLASSES
)
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic [QUEUE_CHAINS-1:0]            scan_in,
  output logic [QUEUE_CHAINS-1:0]            scan_out,

  // tile ports
  input  logic [CLASSES-1:0]                 tile_inject_valid,
  output logic [CLASSES-1:0]                 tile_inject_ready,
  input  logic [FLIT_BITS*CLASSES-1:0]       tile_inject_flit,
  output logic                               tile_eject_valid,
  input  logic                               tile_eject_ready,
  output logic [FLIT_BITS-1:0]               tile_eject_flit,

  // inject heads, cycle 1
  output logic [2*CLASSES-1:0]               inject_head_valid,
  output logic [2*CLASSES*HEADER_BITS-1:0]   inject_head_header,

  // inject pop, cycle 2
  input  logic                               ctl_inject_pop,
  input  logic [1:0]                         ctl_inject_class,
  output logic [FLIT_BITS-1:0]               inject_flit,
  output logic [CLASSES-1:0]                 inject_popped,

  // eject write, cycle 2
  input  logic                               eject_write,
  input  logic [FLIT_BITS-1:0]               eject_flit,
  output logic                               eject_freed
);

  if (CLASSES < 1 || CLASSES > 3) begin : g_classes_check
    $error("tile_queues: CLASSES must be 1 to 3");
  end

  logic [CLASSES-1:0]   inject_pop;
  // Keep each class's head as a net of its own, so that the late pop
  // meets only the last gate of the inject bus mux
  (* keep *) logic [FLIT_BITS-1:0] inject_head_flit [CLASSES];
  logic                 eject_pop;
  logic [1:0]           eject_head_valid;

  // inject queues

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    assign inject_pop[class_index] = ctl_inject_pop & (ctl_inject_class == 2'(class_index));

    tile_queue #(
      .INJECT(1'b1)
    ) u_inject (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .push_valid(tile_inject_valid[class_index]),
      .push_ready(tile_inject_ready[class_index]),
      .push_flit(tile_inject_flit[FLIT_BITS*class_index +: FLIT_BITS]),
      .pop(inject_pop[class_index]),
      .head_valid(inject_head_valid[2*class_index +: 2]),
      .head_header(inject_head_header[2*HEADER_BITS*class_index +: 2*HEADER_BITS]),
      .head_flit(inject_head_flit[class_index])
    );
  end

  // drive the inject bus only during a pop
  always_comb begin
    inject_flit = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      inject_flit |= inject_head_flit[class_index] & {FLIT_BITS{inject_pop[class_index]}};
    end
  end

  // report each pop a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_popped <= '0;
    end else begin
      inject_popped <= inject_pop;
    end
  end

  // eject queue

  tile_queue #(
    .INJECT(1'b0)
  ) u_eject (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push_valid(eject_write),
    .push_ready(),
    .push_flit(eject_flit),
    .pop(eject_pop),
    .head_valid(eject_head_valid),
    .head_header(),
    .head_flit(tile_eject_flit)
  );

  // offer no flit to the tile while in reset
  assign tile_eject_valid = eject_head_valid[0] & !rst;
  assign eject_pop = tile_eject_valid & tile_eject_ready;

  // report each flit that the tile takes
  always_ff @(posedge clk) begin
    if (rst) begin
      eject_freed <= 1'b0;
    end else begin
      eject_freed <= eject_pop;
    end
  end

  // tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
