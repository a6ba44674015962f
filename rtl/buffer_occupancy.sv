// Swap buffer occupancy

module buffer_occupancy
  import ring_stop_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // decisions of this cycle
  input  logic       write_head,
  input  logic       write_memory,
  input  logic       read,
  input  logic       send,

  // reservations held in this buffer
  input  logic [1:0] reservations,

  // flags for the next decision
  output logic       empty,
  output logic       head_occupied,
  output logic       write_to_head,
  output logic       write_room,
  output logic       room_for_other,
  output logic       read_wanted
);

  localparam int ENTRIES = BUFFER_DEPTH + BUFFER_HEAD_ENTRIES;
  localparam int ENTRY_BITS = $clog2(ENTRIES + 1);
  localparam int MEMORY_BITS = $clog2(BUFFER_DEPTH + 1);
  localparam int HEAD_BITS = $clog2(BUFFER_HEAD_ENTRIES + 1);

  logic [MEMORY_BITS-1:0] memory_count;
  logic [HEAD_BITS-1:0]   head_count;
  logic                   read_in_flight;
  logic [MEMORY_BITS-1:0] memory_up;
  logic [MEMORY_BITS-1:0] memory_down;

  logic                   memory_empty;
  logic                   memory_full;
  logic [HEAD_BITS-1:0]   head_pending;
  logic [HEAD_BITS-1:0]   head_next;
  logic [ENTRY_BITS-1:0]  occupancy;
  logic [ENTRY_BITS-1:0]  free_entries;

  // count entries
  assign memory_up = memory_count + 1'b1;
  assign memory_down = memory_count - 1'b1;

  always_comb begin
    head_next = head_pending;
    if (write_head && !send) begin
      head_next = head_pending + 1'b1;
    end else if (send && !write_head) begin
      head_next = head_pending - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_count <= '0;
      head_count <= '0;
      read_in_flight <= 1'b0;
    end else begin
      if (write_memory) begin
        memory_count <= memory_up;
      end else if (read) begin
        memory_count <= memory_down;
      end
      head_count <= head_next;
      read_in_flight <= read;
    end
  end

  // derive flags from the counts
  assign memory_empty = (memory_count == '0);
  assign memory_full = (memory_count == MEMORY_BITS'(BUFFER_DEPTH));
  assign head_pending = head_count + HEAD_BITS'(read_in_flight);
  assign occupancy = ENTRY_BITS'(memory_count) + ENTRY_BITS'(head_pending);
  assign free_entries = ENTRY_BITS'(ENTRIES) - occupancy;

  assign empty = memory_empty && !read_in_flight && (head_count == '0);
  assign head_occupied = (head_count != '0);
  assign write_to_head = memory_empty && !read_in_flight && (head_count < HEAD_BITS'(BUFFER_HEAD_ENTRIES));
  assign read_wanted = !memory_empty && (head_pending < HEAD_BITS'(BUFFER_HEAD_ENTRIES));

  // A memory write is refused while the head register is empty and the
  // memory is not, because the single port must then refill the head.
  assign write_room = memory_empty || (!memory_full && head_occupied);
  assign room_for_other = write_room && (free_entries > ENTRY_BITS'(reservations));

endmodule
