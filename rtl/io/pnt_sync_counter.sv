// Event counter read in another clock domain through Gray code
module pnt_sync_counter #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             increment,

  input  logic             dest_clk,
  input  logic             dest_reset,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] source_binary;
  logic [WIDTH-1:0] source_gray;
  logic             local_reset;
  logic             counted;

  // The reset and the increment are taken into flip-flops beside the counter,
  // so the counter may be placed far from its source without a long path.
  // The counter leaves reset one cycle after source_reset and counts one
  // cycle after the increment.
  (* keep *)
  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset)
      local_reset <= 1'b1;
    else
      local_reset <= 1'b0;

  always_ff @(posedge source_clk or posedge local_reset)
    if (local_reset)
      counted <= 1'b0;
    else
      counted <= increment;

  // source side, registered Gray output
  always_ff @(posedge source_clk or posedge local_reset)
    if (local_reset) begin
      source_binary <= '0;
      source_gray   <= '0;
    end else if (counted) begin
      source_binary <= source_binary + 1'b1;
      source_gray   <= (source_binary + 1'b1) ^ ((source_binary + 1'b1) >> 1);
    end

  // destination side
  (* async_reg = "true" *) logic [WIDTH-1:0] gray_meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] gray_sync;

  always_ff @(posedge dest_clk or posedge dest_reset)
    if (dest_reset) begin
      gray_meta <= '0;
      gray_sync <= '0;
    end else begin
      gray_meta <= source_gray;
      gray_sync <= gray_meta;
    end

  always_ff @(posedge dest_clk or posedge dest_reset)
    if (dest_reset)
      count <= '0;
    else
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        count[bit_index] <= ^(gray_sync >> bit_index);

endmodule
