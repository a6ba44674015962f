// Register port, reg_clk side

module register_bridge (
  input  logic        reg_clk,
  input  logic        reg_reset,

  // host handshake
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // to the clk side
  output logic        request_level,
  output logic        hold_write,
  output logic [11:0] hold_address,
  output logic [31:0] hold_data,

  // from the clk side
  input  logic        core_ready,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  logic ready_seen;
  logic acknowledge_seen;
  logic accept;
  logic finish;
  logic release_ack;
  logic acknowledge_state;

  // synchronize the clk side levels
  sync_level u_ready_sync (
    .clk(reg_clk),
    .rst(reg_reset),
    .level_in(core_ready),
    .level_out(ready_seen)
  );

  sync_level u_acknowledge_sync (
    .clk(reg_clk),
    .rst(reg_reset),
    .level_in(acknowledge_level),
    .level_out(acknowledge_seen)
  );

  // handshake steps
  assign accept = reg_req && !reg_reset && ready_seen && !acknowledge_seen && !request_level && !acknowledge_state;
  assign finish = request_level && acknowledge_seen;
  assign release_ack = acknowledge_state && !reg_req && !acknowledge_seen;

  // The acknowledge is masked in the cycle the register reset arrives rather
  // than cleared one edge later, because the clk side's acknowledge level
  // outlives a core reset and no longer lowers it first.
  assign reg_ack = acknowledge_state && !reg_reset;

  // The request level drops as soon as the acknowledge is seen, not when the
  // host lowers reg_req, so that a core reset after reg_ack rises cannot make
  // the clk side perform an access that has already been acknowledged.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_level <= 1'b0;
      acknowledge_state <= 1'b0;
    end else begin
      if (accept) begin
        request_level <= 1'b1;
      end else if (finish) begin
        request_level <= 1'b0;
      end

      if (finish) begin
        acknowledge_state <= 1'b1;
      end else if (release_ack) begin
        acknowledge_state <= 1'b0;
      end
    end
  end

  // capture read data while the acknowledge holds it
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= read_data;
    end
  end

  // No reset clears the holding registers, because the clk side may still
  // see the request of an access that a register reset has cut short.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_data <= reg_wdata;
    end
  end

endmodule
