// Register bus with probes into the queue for the testbench
module pnt_bus_bench #(
  parameter int BLOCK_WIDTH = 8
) (
  // bus_clk
  input  logic                            bus_clk,
  input  logic                            bus_reset,
  input  logic                            spi_sclk,
  input  logic                            spi_cs_n,
  input  logic                            spi_mosi,
  output logic                            spi_miso,
  output logic                            spi_miso_enable,
  output logic                            irq,
  output logic                            dp_request,
  output logic                            tx_request,

  // dp_clk: controls
  input  logic                            dp_clk,
  input  logic                            dp_reset,
  output logic                            rx_a_restart,
  output logic                            rx_b_restart,
  output logic                            loop_enable,
  output logic                            output_enable,

  // dp_clk: receive links
  input  logic                            rx_a_clock_active,
  input  logic                            rx_a_aligned,
  input  logic [7:0]                      rx_a_lanes_aligned,
  input  logic [7:0]                      rx_a_restarts,
  input  logic [7:0]                      rx_a_alignment_losses,
  input  logic [7:0]                      rx_a_overflows,
  input  logic [7:0][7:0]                 rx_a_lane_errors,
  input  logic                            rx_b_clock_active,
  input  logic                            rx_b_aligned,
  input  logic [7:0]                      rx_b_lanes_aligned,
  input  logic [7:0]                      rx_b_restarts,
  input  logic [7:0]                      rx_b_alignment_losses,
  input  logic [7:0]                      rx_b_overflows,
  input  logic [7:0][7:0]                 rx_b_lane_errors,

  // dp_clk: acquisition, loop and output
  input  logic                            acq_paired,
  input  logic                            acq_locked,
  input  logic                            loop_running,
  input  logic                            loop_load,
  input  logic [15:0]                     acq_faults,
  input  logic [15:0]                     acq_resyncs,
  input  logic                            block_invalid,
  input  logic [7:0]                      output_dropped,
  input  logic                            report_valid,
  input  logic [5:0]                      report_address,
  input  logic [31:0]                     report_data,
  input  logic                            quality_valid,
  input  logic [3:0]                      quality_address,
  input  logic [31:0]                     quality_data,

  // dp_clk: parameter sets
  input  logic                            tentative_advance,
  input  logic                            loop_stop,
  output logic [BLOCK_WIDTH-1:0]          tentative_block,
  output logic                            start_ready,
  output logic [pnt_pkg::W_BITS-1:0]      tentative_coef,
  output logic [pnt_pkg::MODE_WIDTH-1:0]  tentative_mode,
  output logic [63:0]                     tentative_angles,
  input  logic                            final_open,
  input  logic [BLOCK_WIDTH-1:0]          final_block,
  output logic [pnt_pkg::W_BITS-1:0]      final_coef,
  output logic [pnt_pkg::MODE_WIDTH-1:0]  final_mode,

  // tx_sclk
  input  logic                            tx_sclk,
  input  logic                            tx_reset,
  output logic                            tx_idle,
  output logic                            tx_underflow_clear,
  input  logic [7:0]                      tx_underflows,

  // probes
  output logic                            probe_commit,
  output logic [2:0]                      probe_result,
  output logic [2:0]                      probe_entries,
  output logic                            probe_write,
  output logic [6:0]                      probe_write_address,
  output logic                            probe_committing
);

  pnt_register_bus #(.BLOCK_WIDTH(BLOCK_WIDTH)) dut (.*);

  assign probe_commit  = dut.queue.commit_1;
  assign probe_result  = dut.queue.commit_result;
  assign probe_entries = dut.queue.count;
  assign probe_write   = dut.spi_write;

  assign probe_write_address = dut.spi_write_address;
  assign probe_committing    = dut.committing;

endmodule
