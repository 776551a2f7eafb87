`timescale 1ps/1ps
// Clock-crossing FIFO with resets inside the read clock period
module tb_async_fifo;

  logic receive_done;
  logic transmit_done;
  int   receive_errors;
  int   transmit_errors;

  // receive link shape: rx_sclk writes, dp_clk reads, resets of both sides
  fifo_reset_case #(
    .NAME         ("receive"),
    .WIDTH        (56),
    .DEPTH_LOG2   (5),
    .WRITE_HALF_PS(3333),
    .READ_HALF_PS (5952),
    .READ_EIGHTHS (7),
    .READ_RESETS  (1'b1)
  ) receive (
    .done  (receive_done),
    .errors(receive_errors)
  );

  // transmit link shape: dp_clk writes, tx_sclk reads, a datapath reset
  fifo_reset_case #(
    .NAME         ("transmit"),
    .WIDTH        (56),
    .DEPTH_LOG2   (5),
    .WRITE_HALF_PS(5952),
    .READ_HALF_PS (3333),
    .READ_EIGHTHS (3),
    .READ_RESETS  (1'b0)
  ) transmit (
    .done  (transmit_done),
    .errors(transmit_errors)
  );

  initial begin
    #1;
    #2.0e8;
    $fatal(1, "FAIL watchdog: simulation did not finish");
  end

  initial begin
    wait (receive_done && transmit_done);
    if (receive_errors + transmit_errors != 0)
      $fatal(1, "FAIL tb_async_fifo: %0d errors", receive_errors + transmit_errors);
    $display("PASS tb_async_fifo");
    $finish;
  end

endmodule

module fifo_reset_case #(
  parameter string NAME          = "fifo",
  parameter int    WIDTH         = 56,
  parameter int    DEPTH_LOG2    = 5,
  parameter int    WRITE_HALF_PS = 3333,
  parameter int    READ_HALF_PS  = 5952,
  parameter int    READ_EIGHTHS  = 7,
  parameter bit    READ_RESETS   = 1'b1
) (
  output logic done,
  output int   errors
);

  localparam int OFFSETS = 7;
  localparam int HOLD_CYCLES = 8;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;

  initial #(WRITE_HALF_PS / 3) forever #(WRITE_HALF_PS) write_clk = ~write_clk;
  initial #(READ_HALF_PS / 7) forever #(READ_HALF_PS) read_clk = ~read_clk;

  logic             write_domain_reset = 1'b1;
  logic             write_enable = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_open;
  logic             write_full;
  logic             read_domain_reset = 1'b1;
  logic             read_enable = 1'b0;
  logic [WIDTH-1:0] read_data;
  logic             read_valid;

  pnt_async_fifo #(
    .WIDTH     (WIDTH),
    .DEPTH_LOG2(DEPTH_LOG2)
  ) dut (
    .write_clk         (write_clk),
    .write_domain_reset(write_domain_reset),
    .write_enable      (write_enable),
    .write_data        (write_data),
    .write_open        (write_open),
    .write_full        (write_full),
    .read_clk          (read_clk),
    .read_domain_reset (read_domain_reset),
    .read_enable       (read_enable),
    .read_data         (read_data),
    .read_valid        (read_valid)
  );

  int unsigned random_state = 32'h2468_ace1;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%0t ps: ERROR %s: %s", $realtime, NAME, message);
  endtask

  initial begin
    done   = 1'b0;
    errors = 0;
  end

  // Writer: a count, three writes in four cycles. The reader takes fewer,
  // so the FIFO runs full and read_valid is mostly high.
  logic [WIDTH-1:0] next_value = WIDTH'(1);

  always @(posedge write_clk) begin
    if (write_enable && write_open && !write_full)
      next_value = next_value + 1'b1;
    write_enable <= random_below(4) != 0;
    write_data   <= next_value;
  end

  // Reader: the values read must rise, since a reset may lose entries but
  // never repeat or reorder them
  logic [WIDTH-1:0] last_read = '0;
  int               reads = 0;

  always @(posedge read_clk) begin
    if (read_valid === 1'b1 && read_enable) begin
      if (read_data <= last_read)
        fail($sformatf("read %0d after %0d", read_data, last_read));
      last_read = read_data;
      reads++;
    end
    read_enable <= random_below(8) < READ_EIGHTHS;
  end

  // read-side outputs change only at a rising read clock edge
  realtime last_rise = -1.0;
  bit      watch = 1'b0;
  int      moved = 0;

  always @(posedge read_clk)
    last_rise = $realtime;

  // The read domain's own reset clears read_valid at once, because no port
  // may offer a transfer while the logic behind it is in reset, and
  // everything that takes the port is in that reset too.
  task automatic check_edge(input string name);
    if (watch && !(read_clk === 1'b1 && $realtime == last_rise) &&
        !(name == "read_valid" && read_domain_reset === 1'b1 && read_valid === 1'b0)) begin
      moved++;
      fail($sformatf("%s changed %0.0f ps after the rising read clock edge, read_clk %b",
                     name, $realtime - last_rise, read_clk));
    end
  endtask

  always @(read_valid)
    check_edge("read_valid");

  always @(read_data)
    check_edge("read_data");

  // Reset of one side, asserted `offset` ps after a read clock edge, with
  // read_valid high.
  int hits = 0;

  task automatic reset_at(input bit read_side, input int offset);
    int reads_before;
    int cycles;
    cycles = 0;
    do begin
      @(posedge read_clk);
      #(offset);
      cycles++;
    end while (read_valid !== 1'b1 && cycles < 2000);
    if (read_valid === 1'b1)
      hits++;
    if (read_side) begin
      read_domain_reset = 1'b1;
      repeat (HOLD_CYCLES) @(posedge read_clk);
      #1;
      read_domain_reset = 1'b0;
    end else begin
      write_domain_reset = 1'b1;
      repeat (HOLD_CYCLES) @(posedge write_clk);
      #1;
      write_domain_reset = 1'b0;
    end
    reads_before = reads;
    repeat (200) @(posedge read_clk);
    if (reads - reads_before < 50)
      fail($sformatf("%0d reads in 200 cycles after the %s reset at %0d ps", reads - reads_before,
                     read_side ? "read-side" : "write-side", offset));
  endtask

  initial begin
    int offset;
    int expected_hits;
    repeat (4) @(posedge write_clk);
    #1;
    write_domain_reset = 1'b0;
    repeat (4) @(posedge read_clk);
    #1;
    read_domain_reset = 1'b0;
    repeat (200) @(posedge read_clk);
    watch = 1'b1;

    // points spread over the read clock period, never on its edges
    for (int point = 0; point < OFFSETS; point++) begin
      offset = (2 * READ_HALF_PS * (2 * point + 1)) / (2 * OFFSETS);
      reset_at(1'b0, offset);
      if (READ_RESETS)
        reset_at(1'b1, offset);
    end

    expected_hits = READ_RESETS ? 2 * OFFSETS : OFFSETS;
    if (hits != expected_hits)
      fail($sformatf("read_valid high at %0d of %0d resets", hits, expected_hits));
    $display("%s: %0d resets with read_valid high, %0d read-side changes off the read clock edge, %0d reads",
             NAME, hits, moved, reads);
    done = 1'b1;
  end

endmodule
