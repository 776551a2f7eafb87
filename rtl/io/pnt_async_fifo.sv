// Clock-crossing FIFO with Gray pointers and a shared reset.
// Either side's reset clears both sides at once: the two resets are combined
// and synchronized into each clock, asserted asynchronously. The write side
// stays closed until it has seen the read side out of reset. The read port is
// first-word fall-through.
module pnt_async_fifo #(
  parameter int WIDTH      = 56,
  parameter int DEPTH_LOG2 = 5
) (
  input  logic             write_clk,
  input  logic             write_domain_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_open,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_domain_reset,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // shared reset
  logic either_reset;
  logic write_reset;
  logic read_reset;

  assign either_reset = write_domain_reset | read_domain_reset;

  pnt_reset_sync write_reset_sync (
    .clk      (write_clk),
    .reset_in (either_reset),
    .reset_out(write_reset)
  );

  pnt_reset_sync read_reset_sync (
    .clk      (read_clk),
    .reset_in (either_reset),
    .reset_out(read_reset)
  );

  // write opens once the read side is seen out of reset
  logic read_alive;

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset)
      read_alive <= 1'b0;
    else
      read_alive <= 1'b1;

  // Reset only by the write domain's own reset, so that write_open falls in
  // step with write_clk when the read side is reset.
  pnt_sync_bit read_alive_sync (
    .clk  (write_clk),
    .reset(write_domain_reset),
    .in   (read_alive),
    .out  (write_open)
  );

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

  always_ff @(posedge write_clk or posedge write_reset)
    if (write_reset) begin
      write_binary   <= '0;
      write_gray     <= '0;
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
      if (write_accept) begin
        write_binary <= write_binary + 1'b1;
        write_gray   <= to_gray(write_binary + 1'b1);
      end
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

  always_ff @(posedge read_clk or posedge read_reset)
    if (read_reset) begin
      read_binary         <= '0;
      read_gray           <= '0;
      read_gray_following <= to_gray(pointer_t'(1));
      read_address        <= '0;
      read_nonempty       <= 1'b0;
      write_gray_meta     <= '0;
      write_gray_sync     <= '0;
      read_valid          <= 1'b0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
      read_nonempty   <= fetch ? read_gray_following != write_gray_sync
                               : read_gray != write_gray_sync;
      if (fetch) begin
        read_binary         <= read_binary + 1'b1;
        read_gray           <= read_gray_following;
        read_gray_following <= to_gray(read_binary + pointer_t'(2));
        read_address        <= read_address + 1'b1;
        read_valid  <= 1'b1;
      end else if (read_enable) begin
        read_valid  <= 1'b0;
      end
    end

endmodule
