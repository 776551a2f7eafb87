// Clock-crossing FIFO with Gray pointers and a shared reset.
// A reset of either side clears both sides through a request and answer
// handshake, so a side's outputs follow the other side's reset only on edges
// of their own clock.
// The side in reset freezes its pointers until the other side has cleared
// itself and answered, so neither side ever sees the other's pointer jump.
// The read port is first-word fall-through.
module pnt_async_fifo #(
  parameter int WIDTH      = 56,
  parameter int DEPTH_LOG2 = 5
) (
  input  logic             write_clk,
  // Each domain reset clears its port flag asynchronously and reaches the
  // rest of its side through a synchronizer, on purpose.
  // verilator lint_off SYNCASYNCNET
  input  logic             write_domain_reset,
  // verilator lint_on SYNCASYNCNET
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_open,
  output logic             write_full,

  // read_domain_reset clears read_valid asynchronously, so everything that
  // takes the read port must be in the same reset. read_restart acts like a
  // reset of the read side, in step with read_clk.
  input  logic             read_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic             read_domain_reset,
  // verilator lint_on SYNCASYNCNET
  input  logic             read_restart,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // reset handshake
  // After a reset a side is pending: it holds, raises its request once it
  // sees the other side's answer low, and takes the answer once it rises.
  // Waiting for the low first means that an answer to an earlier request is
  // never taken for this one. A side holds while it is pending, while it sees
  // the other side's request and for one cycle after. Only the port flags and
  // the down flags take the domain resets directly. A down flag is set at
  // once by its side's reset and holds the other side without clearing it,
  // so that a side whose clock stops in reset just freezes, with both ports
  // shut and the pointers still consistent.

  // Every flag of the handshake has a power-up value, so that a simulation
  // carries no unknown around the loop between a request and its answer.
  // The down flags power up set, the only value synthesis accepts for a
  // flip-flop with an asynchronous set.
  // verilator lint_off PROCASSINIT
  (* async_reg = "true" *) logic [1:0] write_reset_stages   = '0;
  (* async_reg = "true" *) logic [1:0] read_request_stages  = '0;
  (* async_reg = "true" *) logic [1:0] read_answer_stages   = '0;
  (* async_reg = "true" *) logic [1:0] read_down_stages     = '0;
  (* async_reg = "true" *) logic [1:0] read_reset_stages    = '0;
  (* async_reg = "true" *) logic [1:0] write_request_stages = '0;
  (* async_reg = "true" *) logic [1:0] write_answer_stages  = '0;
  (* async_reg = "true" *) logic [1:0] write_down_stages    = '0;

  logic write_pending = 1'b0;
  logic write_request = 1'b0;
  logic write_answer  = 1'b0;
  logic write_down    = 1'b1;
  logic read_pending  = 1'b0;
  logic read_request  = 1'b0;
  logic read_answer   = 1'b0;
  logic read_down     = 1'b1;
  // verilator lint_on PROCASSINIT

  logic write_reset_seen, read_request_seen, read_answer_seen, read_down_seen;
  logic read_reset_seen, write_request_seen, write_answer_seen, write_down_seen;
  logic write_accept_reset, write_hold, write_flush;
  logic read_accept_reset, read_hold, read_flush;

  assign write_reset_seen   = write_reset_stages[1];
  assign read_request_seen  = read_request_stages[1];
  assign read_answer_seen   = read_answer_stages[1];
  assign read_down_seen     = read_down_stages[1];
  assign read_reset_seen    = read_reset_stages[1];
  assign write_request_seen = write_request_stages[1];
  assign write_answer_seen  = write_answer_stages[1];
  assign write_down_seen    = write_down_stages[1];

  // write side
  assign write_accept_reset = write_pending & write_request & read_answer_seen & ~write_reset_seen;
  assign write_hold         = write_pending | read_request_seen | write_answer | read_down_seen;
  assign write_flush        = read_request_seen | write_accept_reset;

  always_ff @(posedge write_clk) begin
    write_reset_stages  <= {write_reset_stages[0], write_domain_reset};
    read_request_stages <= {read_request_stages[0], read_request};
    read_answer_stages  <= {read_answer_stages[0], read_answer};
    read_down_stages    <= {read_down_stages[0], read_down};
    write_pending       <= write_reset_seen | (write_pending & ~write_accept_reset);
    write_request       <= write_pending & (write_request ? ~write_accept_reset : ~read_answer_seen);
    write_answer        <= read_request_seen;
  end

  always_ff @(posedge write_clk or posedge write_domain_reset)
    if (write_domain_reset) begin
      write_down <= 1'b1;
      write_open <= 1'b0;
    end else begin
      write_down <= write_reset_seen;
      write_open <= !write_hold && !read_answer_seen;
    end

  // read side
  assign read_accept_reset = read_pending & read_request & write_answer_seen & ~read_reset_seen & ~read_restart;
  assign read_hold         = read_pending | read_restart | write_request_seen | read_answer | write_down_seen;
  assign read_flush        = write_request_seen | read_accept_reset;

  always_ff @(posedge read_clk) begin
    read_reset_stages    <= {read_reset_stages[0], read_domain_reset};
    write_request_stages <= {write_request_stages[0], write_request};
    write_answer_stages  <= {write_answer_stages[0], write_answer};
    write_down_stages    <= {write_down_stages[0], write_down};
    read_pending         <= read_reset_seen | read_restart | (read_pending & ~read_accept_reset);
    read_request         <= read_pending & (read_request ? ~read_accept_reset : ~write_answer_seen);
    read_answer          <= write_request_seen;
  end

  // storage
  logic [WIDTH-1:0] memory [DEPTH];

  // pointers
  pointer_t write_binary;
  pointer_t write_gray;
  pointer_t read_gray_meta;
  pointer_t read_gray_sync;
  logic     write_accept;

  pointer_t read_binary;
  pointer_t read_gray;
  pointer_t write_gray_meta;
  pointer_t write_gray_sync;
  logic     fetch;

  assign write_full   = write_gray == {~read_gray_sync[DEPTH_LOG2 -: 2],
                                       read_gray_sync[DEPTH_LOG2-2:0]};
  assign write_accept = write_enable & write_open & ~write_full;

  always_ff @(posedge write_clk)
    if (write_accept)
      memory[write_binary[DEPTH_LOG2-1:0]] <= write_data;

  always_ff @(posedge write_clk)
    if (write_flush) begin
      write_binary   <= '0;
      write_gray     <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end

  always_ff @(posedge write_clk)
    if (write_hold) begin
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
    end

  // read side with output register
  // The empty test is registered, so a write is seen one read cycle after
  // its pointer has passed the synchronizer. The read pointer after a fetch
  // is kept ready for that comparison. The memory has its own copy of the
  // read address, so that it can be placed next to the memory.
  pointer_t              read_gray_following;
  logic                  read_nonempty;
  logic [DEPTH_LOG2-1:0] read_address;

  assign fetch = read_nonempty & (~read_valid | read_enable);

  always_ff @(posedge read_clk)
    if (fetch)
      read_data <= memory[read_address];

  always_ff @(posedge read_clk)
    if (read_flush) begin
      read_binary         <= '0;
      read_gray           <= '0;
      read_gray_following <= to_gray(pointer_t'(1));
      read_address        <= '0;
    end else if (fetch) begin
      read_binary         <= read_binary + 1'b1;
      read_gray           <= read_gray_following;
      read_gray_following <= to_gray(read_binary + pointer_t'(2));
      read_address        <= read_address + 1'b1;
    end

  always_ff @(posedge read_clk)
    if (read_hold) begin
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      read_nonempty   <= 1'b0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
      read_nonempty   <= fetch ? read_gray_following != write_gray_sync
                               : read_gray != write_gray_sync;
    end

  always_ff @(posedge read_clk or posedge read_domain_reset)
    if (read_domain_reset)
      read_down <= 1'b1;
    else
      read_down <= read_reset_seen;

  always_ff @(posedge read_clk or posedge read_domain_reset)
    if (read_domain_reset)
      read_valid <= 1'b0;
    else if (read_hold)
      read_valid <= 1'b0;
    else if (fetch)
      read_valid  <= 1'b1;
    else if (read_enable)
      read_valid  <= 1'b0;

endmodule
