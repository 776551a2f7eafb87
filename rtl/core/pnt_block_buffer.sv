// Block buffer. Every input vector is written into a circular store and the
// vector written exactly N + D + S vectors before it is read in the same
// cycle, so the delay is fixed in symbols whatever the idle cycles. Each word
// keeps the samples, whether the vector is a data symbol of a loop run, whether
// it opens a new block, whether it is the parameter switch (offset 64) of a
// loop run, and its block number. A vector leaves current only if
// it and every vector written after it belong to one unbroken loop run, and
// the frame offset of a current vector follows from that of the vector being
// written, so offsets are not stored.
module pnt_block_buffer #(
  parameter int FRAME_LENGTH     = pnt_pkg::FRAME_LENGTH,
  parameter int SUBBLOCK_LENGTH  = pnt_pkg::SUBBLOCK_LENGTH,
  parameter int LOOKAHEAD        = pnt_pkg::LOOKAHEAD,
  parameter int SMOOTH_ALLOWANCE = pnt_pkg::SMOOTH_ALLOWANCE,
  parameter int BANK_DEPTH       = 2048,
  parameter int BLOCK_WIDTH      = 8,
  localparam int OFFSET_WIDTH    = $clog2(FRAME_LENGTH)
) (
  input  logic                                    clk,
  input  logic                                    rst,

  input  logic                                    in_valid,
  input  logic signed [pnt_pkg::SAMPLE_WIDTH-1:0] in_i [pnt_pkg::STREAMS],
  input  logic signed [pnt_pkg::SAMPLE_WIDTH-1:0] in_q [pnt_pkg::STREAMS],
  input  logic                                    in_frame,
  input  logic                                    in_run_start,
  input  logic [OFFSET_WIDTH-1:0]                 in_offset,
  input  logic [BLOCK_WIDTH-1:0]                  in_block,

  output logic                                    out_valid,
  output logic signed [pnt_pkg::SAMPLE_WIDTH-1:0] out_i [pnt_pkg::STREAMS],
  output logic signed [pnt_pkg::SAMPLE_WIDTH-1:0] out_q [pnt_pkg::STREAMS],
  output logic                                    out_data,
  output logic                                    out_opens,
  output logic                                    out_switch,
  output logic [BLOCK_WIDTH-1:0]                  out_block,
  output logic                                    out_current,
  output logic [OFFSET_WIDTH-1:0]                 out_offset
);

  localparam int LATENCY = 5;

  localparam int STREAMS      = pnt_pkg::STREAMS;
  localparam int SAMPLE_WIDTH = pnt_pkg::SAMPLE_WIDTH;
  localparam int LOG2L        = $clog2(SUBBLOCK_LENGTH);
  localparam int DELAY        = FRAME_LENGTH + LOOKAHEAD + SMOOTH_ALLOWANCE;
  localparam int REMAINDER    = LOOKAHEAD + SMOOTH_ALLOWANCE;
  localparam int BANKS        = DELAY / BANK_DEPTH + 1;
  localparam int DEPTH        = BANKS * BANK_DEPTH;
  localparam int ROW_WIDTH    = $clog2(BANK_DEPTH);
  localparam int BANK_WIDTH   = (BANKS > 1) ? $clog2(BANKS) : 1;
  localparam int RUN_WIDTH    = $clog2(DELAY + 1);
  localparam int SAMPLE_BITS  = 2 * STREAMS * SAMPLE_WIDTH;
  localparam int WORD_WIDTH   = SAMPLE_BITS + 3 + BLOCK_WIDTH;
  localparam int READ_START   = DEPTH - DELAY;

  if (REMAINDER >= FRAME_LENGTH || BANK_DEPTH != 2 ** ROW_WIDTH || SUBBLOCK_LENGTH != 2 ** LOG2L)
  begin : g_check
    $error("pnt_block_buffer needs D + S < N, and L and the bank depth powers of two");
  end

  typedef logic [WORD_WIDTH-1:0] word_t;

  function automatic logic [OFFSET_WIDTH-1:0] next_offset(input logic [OFFSET_WIDTH-1:0] offset);
    return (32'(offset) == FRAME_LENGTH - 1) ? '0 : offset + 1'b1;
  endfunction

  // Input capture

  logic                    valid_0, frame_0, run_start_0;
  logic [SAMPLE_BITS-1:0]  samples_0;
  logic [OFFSET_WIDTH-1:0] offset_0;
  logic [BLOCK_WIDTH-1:0]  block_0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid_0 <= 1'b0;
    else     valid_0 <= in_valid;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++)
      samples_0[s * 2 * SAMPLE_WIDTH +: 2 * SAMPLE_WIDTH] <= {in_i[s], in_q[s]};
    frame_0     <= in_frame;
    run_start_0 <= in_run_start;
    offset_0    <= in_offset;
    block_0     <= in_block;
  end

  // Flags of the vector written

  logic                   seen, data_0, opens_0, switch_0;
  logic [BLOCK_WIDTH-1:0] last_block;

  assign data_0   = frame_0 && 32'(offset_0) >= pnt_pkg::PREAMBLE_LENGTH && offset_0[LOG2L-1:0] != '0;
  assign opens_0  = frame_0 && (!seen || block_0 != last_block);
  assign switch_0 = frame_0 && 32'(offset_0) == pnt_pkg::SHORT_LENGTH;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                     seen <= 1'b0;
    else if (valid_0 && frame_0) seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (valid_0 && frame_0) last_block <= block_0;
  end

  // Length of the current loop run. The offset check never fires while the
  // frame counter behaves, but it keeps a broken count from ever making the
  // derived offset of a current vector wrong.

  logic [RUN_WIDTH-1:0]    run;
  logic [OFFSET_WIDTH-1:0] expected_offset;
  logic                    continues;

  assign continues = run != 0 && !run_start_0 && offset_0 == expected_offset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run <= '0;
    end else if (valid_0) begin
      if (!frame_0)
        run <= '0;
      else if (!continues)
        run <= RUN_WIDTH'(1);
      else if (32'(run) < DELAY)
        run <= run + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_0) expected_offset <= next_offset(offset_0);
  end

  // Position of the vector read. Nothing is read until the store holds
  // DELAY vectors written since reset.

  logic                    valid_1, current_1, filled;
  logic [RUN_WIDTH-1:0]    written;
  logic [OFFSET_WIDTH-1:0] offset_1;

  assign filled = 32'(written) == DELAY;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      written   <= '0;
      valid_1   <= 1'b0;
      current_1 <= 1'b0;
    end else begin
      if (valid_0 && !filled) written <= written + 1'b1;
      valid_1   <= valid_0 && filled;
      current_1 <= valid_0 && frame_0 && continues && 32'(run) >= DELAY;
    end
  end

  always_ff @(posedge clk) begin
    if (32'(offset_0) >= REMAINDER)
      offset_1 <= offset_0 - OFFSET_WIDTH'(REMAINDER);
    else
      offset_1 <= offset_0 + OFFSET_WIDTH'(FRAME_LENGTH - REMAINDER);
  end

  // Pointers

  logic [ROW_WIDTH-1:0]  write_row, read_row;
  logic [BANK_WIDTH-1:0] write_bank, read_bank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_row  <= '0;
      write_bank <= '0;
      read_row   <= ROW_WIDTH'(READ_START % BANK_DEPTH);
      read_bank  <= BANK_WIDTH'(READ_START / BANK_DEPTH);
    end else if (valid_0) begin
      write_row <= write_row + 1'b1;
      read_row  <= read_row + 1'b1;
      if (&write_row) write_bank <= (32'(write_bank) == BANKS - 1) ? '0 : write_bank + 1'b1;
      if (&read_row)  read_bank  <= (32'(read_bank) == BANKS - 1) ? '0 : read_bank + 1'b1;
    end
  end

  // Banks

  word_t word_0;
  word_t bank_word [BANKS];

  assign word_0 = {samples_0, switch_0, data_0, opens_0, block_0};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                 write_enable, select_1, select_2;
    logic [ROW_WIDTH-1:0] write_address, read_address;
    word_t                write_data, read_data;

    // Each bank gets its own registered copy of the write data and both
    // addresses, so no net from the input spans the whole store. The keep
    // attribute stops synthesis from merging the copies again.
    (* keep *)
    always_ff @(posedge clk) begin
      write_address <= write_row;
      write_data    <= word_0;
      read_address  <= read_row;
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        write_enable <= 1'b0;
        select_1     <= 1'b0;
        select_2     <= 1'b0;
      end else begin
        write_enable <= valid_0 && 32'(write_bank) == b;
        select_1     <= 32'(read_bank) == b;
        select_2     <= select_1;
      end
    end

    pnt_ram_sdp #(
      .WIDTH (WORD_WIDTH),
      .DEPTH (BANK_DEPTH)
    ) u_ram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    // gate next to the bank
    always_ff @(posedge clk) begin
      bank_word[b] <= select_2 ? read_data : '0;
    end
  end

  // Merge banks

  word_t merged;

  always_comb begin
    merged = '0;
    for (int b = 0; b < BANKS; b++) merged |= bank_word[b];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++)
      {out_i[s], out_q[s]} <= merged[3 + BLOCK_WIDTH + s * 2 * SAMPLE_WIDTH +: 2 * SAMPLE_WIDTH];
    {out_switch, out_data, out_opens, out_block} <= merged[0 +: 3 + BLOCK_WIDTH];
  end

  // Position beside the store

  pnt_delay #(
    .WIDTH (2),
    .DEPTH (LATENCY - 2),
    .RESET (1'b1)
  ) u_flag_delay (
    .clk (clk),
    .rst (rst),
    .in  ({valid_1, current_1}),
    .out ({out_valid, out_current})
  );

  pnt_delay #(
    .WIDTH (OFFSET_WIDTH),
    .DEPTH (LATENCY - 2)
  ) u_offset_delay (
    .clk (clk),
    .rst (rst),
    .in  (offset_1),
    .out (out_offset)
  );

endmodule
