// pnt_pkg's mode table against the figures of the datapath arithmetic chapter
module pnt_mode_table_check;
  import pnt_pkg::*;

  // codes 0 (idle) to 7
  localparam int OUTER [8] = '{0, 1, 3, 7, 15, 31, 63, 47};
  localparam int KNOWN [8] = '{0, 1, 3, 7, 15, 31, 63, 39};
  localparam int CROSS [8] = '{0, 0, 0, 0, 0, 0, 0, 1};

  int compared = 0;
  int errors   = 0;
  int plant    = 0;

  // +plant=n changes the n-th expected value by one, to show that the check can fail
  task automatic compare(input string field, input int code, input int expected, input int actual);
    compared++;
    if (compared == plant)
      expected++;
    if (actual != expected) begin
      errors++;
      $display("MISMATCH mode %0d %s: expected %0d, got %0d", code, field, expected, actual);
    end
  endtask

  initial begin
    void'($value$plusargs("plant=%d", plant));
    for (int code = 0; code < 8; code++) begin
      compare("outer level", code, OUTER[code], int'(outer_level(MODE_WIDTH'(code))));
      compare("known level", code, KNOWN[code], int'(known_level(MODE_WIDTH'(code))));
      compare("cross", code, CROSS[code], int'(cross_mode(MODE_WIDTH'(code))));
    end
    compare("cross edge level", 7, 31, CROSS_EDGE_LEVEL);

    $display("mode table: %0d values compared, %0d mismatches", compared, errors);
    if (errors != 0 || compared == 0)
      $fatal(1, "mode table FAILED");
    $display("mode table passed");
    $finish;
  end

endmodule
