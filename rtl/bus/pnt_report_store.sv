// Reports in three banks of one dual-clock memory. The datapath writes each
// report into a bank that is neither the newest complete one nor the one the
// bus holds, and hold hands the newest complete bank to the bus, which reads
// it in bus_clk while the datapath never writes it. A report is complete
// with its word LAST_WORD.
module pnt_report_store #(
  parameter int ADDRESS_WIDTH = 6,
  parameter int LAST_WORD     = 33
) (
  input  logic                     dp_clk,
  input  logic                     dp_reset,
  input  logic                     report_valid,
  input  logic [ADDRESS_WIDTH-1:0] report_address,
  input  logic [31:0]              report_data,
  input  logic                     hold,
  output logic                     held_valid,
  output logic [1:0]               held_bank,
  output logic [7:0]               report_count,

  input  logic                     bus_clk,
  input  logic [1:0]               read_bank,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [31:0]              read_data
);

  logic [31:0] memory [4 << ADDRESS_WIDTH];
  logic [1:0]  write_bank, newest;
  logic        newest_valid, complete;
  logic [1:0]  newest_next, held_next;

  assign complete = report_valid && report_address == ADDRESS_WIDTH'(LAST_WORD);

  always_ff @(posedge dp_clk) begin
    if (report_valid)
      memory[{write_bank, report_address}] <= report_data;
  end

  // Bank rotation, the third bank being 3 - a - b. A hold alone never moves
  // the write bank, so a report being written stays in one bank.
  always_comb begin
    newest_next = complete ? write_bank : newest;
    held_next   = hold ? newest_next : held_bank;
  end

  always_ff @(posedge dp_clk or posedge dp_reset) begin
    if (dp_reset) begin
      write_bank   <= 2'd0;
      newest       <= 2'd1;
      held_bank    <= 2'd2;
      newest_valid <= 1'b0;
      held_valid   <= 1'b0;
      report_count <= '0;
    end else begin
      newest <= newest_next;
      if (complete) begin
        newest_valid <= 1'b1;
        report_count <= report_count + 8'd1;
      end
      if (hold) begin
        held_bank  <= held_next;
        held_valid <= newest_valid || complete;
      end
      if (complete)
        write_bank <= newest_next == held_next ? (write_bank == 2'd2 ? 2'd0 : write_bank + 2'd1)
                                               : 2'd3 - newest_next - held_next;
    end
  end

  always_ff @(posedge bus_clk) begin
    read_data <= memory[{read_bank, read_address}];
  end

endmodule
