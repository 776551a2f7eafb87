// Link pairing, frame sync and acquisition in front of the phase loop.
//
// The aligner pairs the two receive links, the frame sync finds the exact
// frame start of each link and sets the link delays and the frame position,
// and every aligned vector is stored and handed to the datapath OUTPUT_DELAY
// vectors later. That delay lets us correlate the orthogonal pilots of each
// preamble and turn them into d, t0 and t1 before the frame's offset
// LOAD_OFFSET reaches the estimator, which then starts or restarts the loop
// there. In a running loop the pilot angles are compared with the loop's
// angles at offset 80, and a difference above 45 degrees, or a frame before
// whose pilots disagreed with the loop, reloads the loop, or after
// FAULT_LIMIT frames in a row starts a new frame sync.
module pnt_acquisition #(
  parameter int N             = pnt_pkg::FRAME_LENGTH,
  parameter int L             = pnt_pkg::SUBBLOCK_LENGTH,
  parameter int K_WIDTH       = 16,
  parameter int LOAD_OFFSET   = 128,
  parameter int ANGLE_LATENCY = 3,
  parameter int SYNC_DELAY    = 3072,
  parameter int FINE_SPAN     = 8,
  localparam int OFFSET_WIDTH = $clog2(N)
) (
  input  logic                    clk,
  input  logic                    rst,

  // receive link FIFOs, data shown ahead of the read
  input  logic                    link_a_up,
  input  logic                    link_a_valid,
  input  logic signed [11:0]      link_a_i [2],
  input  logic signed [11:0]      link_a_q [2],
  output logic                    link_a_read,
  input  logic                    link_b_up,
  input  logic                    link_b_valid,
  input  logic signed [11:0]      link_b_i [2],
  input  logic signed [11:0]      link_b_q [2],
  output logic                    link_b_read,

  // reference angle table of the parameter set in use
  input  logic [63:0]             reference_angles,

  // vectors to the datapath
  output logic                    out_valid,
  output logic signed [11:0]      out_i [4],
  output logic signed [11:0]      out_q [4],
  output logic                    out_locked,
  output logic [OFFSET_WIDTH-1:0] out_offset,
  output logic                    out_advance,
  output logic [3:0]              out_epoch,

  // estimator
  output logic                    loop_run,
  output logic                    loop_load,
  output logic [K_WIDTH-1:0]      loop_load_subblock,
  output logic [31:0]             loop_load_phase [3],
  output logic [31:0]             loop_load_frequency [3],
  input  logic                    angle_valid,
  input  logic [15:0]             angle_d,
  input  logic [15:0]             angle_t0,
  input  logic [15:0]             angle_t1,

  // pilot agreement of the loop's last closed frame
  input  logic                    agreement_valid,
  input  logic                    agreement_fault,

  // pilot report, 34 words after every preamble
  output logic                    report_valid,
  output logic [5:0]              report_address,
  output logic [31:0]             report_data,

  // status
  output logic                    status_paired,
  output logic                    status_locked,
  output logic [15:0]             fault_count,
  output logic [15:0]             resync_count
);

  // verilator lint_off UNUSEDPARAM
  localparam int LATENCY      = 3;
  // verilator lint_on UNUSEDPARAM
  localparam int OUTPUT_DELAY = 384;
  localparam int CHECK_BITS   = 13;
  localparam int FAULT_LIMIT  = 4;
  localparam logic [15:0] LOAD_SPAN = 16'(2 * LOAD_OFFSET - 159 - L);

  if (LOAD_OFFSET % L != 0 || LOAD_OFFSET < 128 || LOAD_OFFSET + OUTPUT_DELAY + 64 > N
      || 2 * LOAD_OFFSET < 159 + L) begin : g_bad
    $error("pnt_acquisition: load offset out of range");
  end

  // pairing and delays
  logic        link_paired, pair_next, paired, pair_start, pair_stop, pop;
  logic        aligned_valid;
  logic signed [11:0] aligned_i [4];
  logic signed [11:0] aligned_q [4];
  logic [3:0]  switch_delay_a, switch_delay_b;
  logic        line_select_a, line_select_b;

  pnt_link_aligner aligner (
    .clk, .rst,
    .link_a_up, .link_a_valid, .link_a_i, .link_a_q, .link_a_read,
    .link_b_up, .link_b_valid, .link_b_i, .link_b_q, .link_b_read,
    .line_delay_a(switch_delay_a), .line_delay_b(switch_delay_b),
    .line_select_a, .line_select_b,
    .link_paired, .pair_next, .paired, .pair_start, .pair_stop, .pop,
    .out_valid(aligned_valid), .out_i(aligned_i), .out_q(aligned_q)
  );

  // frame sync
  logic                    sync_restart, restart_now;
  logic [15:0]             sync_restart_index;
  logic                    freeze;
  logic [8:0]              sync_read_address;
  logic signed [11:0]      stored_i [4];
  logic signed [11:0]      stored_q [4];
  logic signed [11:0]      search_i [4];
  logic signed [11:0]      search_q [4];
  logic                    sync_bank_enable, sync_bank_clear, sync_bank_capture;
  logic [6:0]              sync_bank_offset;
  logic signed [11:0]      sync_bank_i [2];
  logic signed [11:0]      sync_bank_q [2];
  logic [2:0]              sync_bank_select;
  logic signed [19:0]      bank_read_i, bank_read_q;
  logic                    decision_valid, decision_ok;
  logic [15:0]             decision_index;
  logic [OFFSET_WIDTH-1:0] decision_offset;
  logic [3:0]              decision_delay_a, decision_delay_b;
  logic [15:0]             index_1;

  pnt_frame_sync #(.N(N), .SYNC_DELAY(SYNC_DELAY), .FINE_SPAN(FINE_SPAN)) sync (
    .clk, .rst,
    .in_valid(aligned_valid), .in_index(index_1), .in_i(aligned_i), .in_q(aligned_q),
    .restart(sync_restart), .restart_index(sync_restart_index),
    .freeze, .read_address(sync_read_address), .read_i(search_i), .read_q(search_q),
    .bank_enable(sync_bank_enable), .bank_clear(sync_bank_clear), .bank_capture(sync_bank_capture),
    .bank_offset(sync_bank_offset), .bank_i(sync_bank_i), .bank_q(sync_bank_q),
    .bank_select(sync_bank_select), .bank_read_i, .bank_read_q,
    .decision_valid, .decision_ok, .switch_index(decision_index), .switch_offset(decision_offset),
    .delay_a(decision_delay_a), .delay_b(decision_delay_b)
  );

  // input side state, evaluated for the vector popped this cycle
  logic [15:0]             index;
  logic                    locked, running, switch_pending, result_pending;
  logic [OFFSET_WIDTH-1:0] offset, output_offset;
  logic [8:0]              lock_age;
  logic                    output_ready, at_load;
  logic [2:0]              fault_run;
  logic [3:0]              epoch;
  logic                    fault;
  logic [15:0]             switch_countdown;
  logic                    switch_one, switch_due, switch_take;
  logic [OFFSET_WIDTH-1:0] switch_offset, switch_output_offset;
  logic                    switch_ok;
  logic                    switch_line_a, switch_line_b, line_on_a, line_on_b;
  logic                    offset_wrap, output_wrap;
  logic                    switch_wrap, switch_penult, switch_output_wrap, switch_output_penult;
  logic                    switch_output_load;

  logic                    switch_now, locked_now, output_locked_now;
  logic [OFFSET_WIDTH-1:0] offset_now, output_offset_now;
  logic                    wrap_now, output_wrap_now;
  logic [8:0]              age_now;
  logic                    decide_now, load_now, resync_now;

  // The switch is found by counting down, and both offsets keep flags for
  // their wrap and the output side one for LOAD_OFFSET, all one vector ahead,
  // so no pop waits for a wide compare. The output side is never locked on
  // the switch vector. The selects below take switch_due straight from its
  // register, because their results are only used with a pop.
  assign switch_now = pop && switch_due;
  assign locked_now = switch_due ? switch_ok : locked;
  assign offset_now = switch_due ? switch_offset : offset;
  assign wrap_now   = switch_due ? switch_wrap : offset_wrap;
  assign age_now    = switch_due ? '0 : lock_age;

  assign output_offset_now = switch_due ? switch_output_offset : output_offset;
  assign output_wrap_now   = switch_due ? switch_output_wrap : output_wrap;

  assign output_locked_now = pop && output_ready;
  assign decide_now        = output_locked_now && at_load && result_pending;
  assign resync_now        = decide_now && fault && fault_run == 3'(FAULT_LIMIT - 1);
  assign load_now          = decide_now && !(running && !fault) && !resync_now;

  // A link delay is either none or the switch delay, because a decision
  // only follows a restart and every restart but a failed switch clears the
  // delays. The aligner therefore reads its lines at the switch delay.
  assign line_select_a = switch_take ? switch_line_a : line_on_a;
  assign line_select_b = switch_take ? switch_line_b : line_on_b;

  // The frame sync takes its restart from a register, for a new pairing in
  // the cycle of pair_start and otherwise a cycle late. It is idle after a
  // decision, so no decision can meet a late restart.
  assign restart_now = pair_next || (switch_now && !switch_ok) || resync_now;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sync_restart <= 1'b0;
    else     sync_restart <= restart_now;
  end

  always_ff @(posedge clk)
    sync_restart_index <= pair_next ? 16'd0 : resync_now ? index + 16'd1 : index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      index          <= '0;
      locked         <= 1'b0;
      running        <= 1'b0;
      switch_pending <= 1'b0;
      offset         <= '0;
      offset_wrap    <= 1'b0;
      output_offset  <= '0;
      output_wrap    <= 1'b0;
      lock_age       <= '0;
      output_ready   <= 1'b0;
      at_load        <= 1'b0;
      fault_run      <= '0;
      epoch          <= '0;
      line_on_a      <= 1'b0;
      line_on_b      <= 1'b0;
      switch_due     <= 1'b0;
      switch_take    <= 1'b0;
      fault_count    <= '0;
      resync_count   <= '0;
    end else if (pair_stop) begin
      index          <= '0;
      locked         <= 1'b0;
      running        <= 1'b0;
      switch_pending <= 1'b0;
      switch_due     <= 1'b0;
      switch_take    <= 1'b0;
      lock_age       <= '0;
      output_ready   <= 1'b0;
      line_on_a      <= 1'b0;
      line_on_b      <= 1'b0;
      if (pair_start) begin
        epoch     <= epoch + 4'd1;
        fault_run <= '0;
      end
    end else begin
      if (decision_valid) begin
        switch_pending <= 1'b1;
        switch_due     <= 1'b0;
        switch_take    <= 1'b0;
      end else if (pop) begin
        switch_due     <= switch_pending && switch_one;
        switch_take    <= switch_pending && switch_one && switch_ok;
      end

      if (pop) begin
        index <= index + 16'd1;
        if (switch_due) begin
          switch_pending <= 1'b0;
          locked         <= switch_ok;
          if (switch_ok) begin
            line_on_a <= switch_line_a;
            line_on_b <= switch_line_b;
          end
        end
        if (locked_now) begin
          offset        <= wrap_now ? '0 : offset_now + 1'b1;
          offset_wrap   <= switch_due ? switch_penult : offset == OFFSET_WIDTH'(N - 2);
          output_offset <= output_wrap_now ? '0 : output_offset_now + 1'b1;
          output_wrap   <= switch_due ? switch_output_penult : output_offset == OFFSET_WIDTH'(N - 2);
          at_load       <= switch_due ? switch_output_load : output_offset == OFFSET_WIDTH'(LOAD_OFFSET - 1);
          lock_age      <= age_now == 9'(OUTPUT_DELAY) ? age_now : age_now + 9'd1;
          output_ready  <= age_now >= 9'(OUTPUT_DELAY - 1);
        end

        if (decide_now) begin
          if (running && !fault) fault_run <= '0;
          if (fault) begin
            fault_count <= fault_count + 16'd1;
            fault_run   <= resync_now ? '0 : fault_run + 3'd1;
          end
          if (resync_now) begin
            resync_count <= resync_count + 16'd1;
            epoch        <= epoch + 4'd1;
            locked       <= 1'b0;
            running      <= 1'b0;
            lock_age     <= '0;
            output_ready <= 1'b0;
            line_on_a    <= 1'b0;
            line_on_b    <= 1'b0;
          end
          if (load_now) begin
            epoch   <= epoch + 4'd1;
            running <= 1'b1;
          end
        end
      end
    end
  end

  // switch_index - index, one less for every pop, with a flag for one pop
  // left so that switch_due is ready for the pop that ends the count. A
  // decision comes hundreds of vectors ahead of its switch, so the count
  // starts well above one.
  always_ff @(posedge clk) begin
    if (decision_valid) begin
      switch_countdown <= decision_index - index - 16'(pop);
      switch_one       <= 1'b0;
    end else if (pop) begin
      switch_countdown <= switch_countdown - 16'd1;
      switch_one       <= switch_countdown == 16'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      switch_offset        <= decision_offset;
      switch_output_offset <= decision_offset >= OFFSET_WIDTH'(OUTPUT_DELAY)
                              ? decision_offset - OFFSET_WIDTH'(OUTPUT_DELAY)
                              : decision_offset + OFFSET_WIDTH'(N - OUTPUT_DELAY);
      switch_ok            <= decision_ok;
      switch_delay_a       <= decision_delay_a;
      switch_delay_b       <= decision_delay_b;
      switch_line_a        <= decision_delay_a != '0;
      switch_line_b        <= decision_delay_b != '0;
    end
  end

  // ready a cycle after the decision, well before its switch
  always_ff @(posedge clk) begin
    switch_wrap          <= switch_offset == OFFSET_WIDTH'(N - 1);
    switch_penult        <= switch_offset == OFFSET_WIDTH'(N - 2);
    switch_output_wrap   <= switch_output_offset == OFFSET_WIDTH'(N - 1);
    switch_output_penult <= switch_output_offset == OFFSET_WIDTH'(N - 2);
    switch_output_load   <= switch_output_offset == OFFSET_WIDTH'(LOAD_OFFSET - 1);
  end

`ifndef SYNTHESIS
  // the aligner's read pointers and switch_due rely on these
  always_ff @(posedge clk) begin
    if (decision_valid && !pair_stop) begin
      assert (!sync_restart)
        else $error("pnt_acquisition: decision met a late restart");
      assert (16'(decision_index - index - 16'(pop)) >= 16'd2 && !switch_pending
              && !line_on_a && !line_on_b)
        else $error("pnt_acquisition: decision too close to its switch or while a delay is in use");
    end
  end
`endif

  // S1: the popped vector leaves the aligner
  logic                    pilots_1;
  logic                    output_locked_1, load_1, resync_1;
  logic [OFFSET_WIDTH-1:0] output_offset_1;

  always_ff @(posedge clk) begin
    index_1         <= index;
    pilots_1        <= pop && !switch_due && locked && offset == OFFSET_WIDTH'(95) && lock_age >= 9'd31;
    output_locked_1 <= output_locked_now && !resync_now;
    output_offset_1 <= output_offset_now;
    load_1          <= pop && load_now;
    resync_1        <= pop && resync_now;
  end

  // Two copies of the aligned vectors: one is read back OUTPUT_DELAY later
  // for the datapath, the other serves the fine search and the pilots. The
  // fine search stops the writes of its copy while it reads.
  logic [95:0] write_data, output_data, search_data;
  logic [8:0]  output_address, search_address, pilot_address;

  always_comb begin
    for (int r = 0; r < 4; r++) write_data[24*r +: 24] = {aligned_q[r], aligned_i[r]};
    for (int r = 0; r < 4; r++) begin
      stored_i[r] = output_data[24*r +: 12];
      stored_q[r] = output_data[24*r + 12 +: 12];
      search_i[r] = search_data[24*r +: 12];
      search_q[r] = search_data[24*r + 12 +: 12];
    end
  end

  assign output_address = index_1[8:0] - 9'(OUTPUT_DELAY);
  assign search_address = freeze ? sync_read_address : pilot_address;

  for (genvar part = 0; part < 3; part++) begin : g_store
    pnt_ram_sdp #(.WIDTH(32), .DEPTH(512)) output_copy (
      .clk,
      .write_enable(aligned_valid),
      .write_address(index_1[8:0]),
      .write_data(write_data[32*part +: 32]),
      .read_address(output_address),
      .read_data(output_data[32*part +: 32])
    );

    pnt_ram_sdp #(.WIDTH(32), .DEPTH(512)) search_copy (
      .clk,
      .write_enable(aligned_valid && !freeze),
      .write_address(index_1[8:0]),
      .write_data(write_data[32*part +: 32]),
      .read_address(search_address),
      .read_data(search_data[32*part +: 32])
    );
  end

  // pilots of a locked frame: link A first half, second half, then link B,
  // 16 stored vectors per pass
  logic        abort;
  logic        pilot_start, pilot_reading, pilot_read_valid, pilot_read_first, pilot_read_link;
  logic [1:0]  pass, pilot_read_pass;
  logic [3:0]  pilot_count;
  logic [6:0]  pilot_read_offset;
  logic [8:0]  pilot_base;
  logic        pass_done;
  logic [1:0]  pass_done_pass;

  // A resync decision needs the solver's result, so the pilot chain is idle
  // by then and only a new pairing has to stop it.
  assign abort = pair_stop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pilot_start   <= 1'b0;
      pilot_reading <= 1'b0;
    end else if (abort) begin
      pilot_start   <= 1'b0;
      pilot_reading <= 1'b0;
    end else begin
      pilot_start <= aligned_valid && pilots_1;
      if (pilot_start)
        pilot_reading <= 1'b1;
      else if (pilot_count == 4'd15 && pass == 2'd3)
        pilot_reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aligned_valid && pilots_1) pilot_base <= index_1[8:0] - 9'd31;
    if (pilot_start) begin
      pass        <= '0;
      pilot_count <= '0;
    end else if (pilot_reading) begin
      pilot_count <= pilot_count + 4'd1;
      if (pilot_count == 4'd15) pass <= pass + 2'd1;
    end
  end

  assign pilot_address = pilot_base + {4'd0, pass[0], pilot_count};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pilot_read_valid <= 1'b0;
    else     pilot_read_valid <= pilot_reading && !abort;
  end

  always_ff @(posedge clk) begin
    pilot_read_first  <= pilot_count == '0;
    pilot_read_link   <= pass[1];
    pilot_read_pass   <= pass;
    pilot_read_offset <= {2'b10, pass[0], pilot_count};
  end

  // correlator bank, shared with the fine search
  logic               bank_enable, bank_clear, bank_capture;
  logic [6:0]         bank_offset;
  logic signed [11:0] bank_i [2];
  logic signed [11:0] bank_q [2];
  logic [2:0]         bank_select, pilot_select;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pass_done <= 1'b0;
    else     pass_done <= pilot_read_valid && pilot_read_offset[3:0] == 4'd15;
  end

  always_ff @(posedge clk) if (pilot_read_valid) pass_done_pass <= pilot_read_pass;

  always_comb begin
    bank_enable  = freeze ? sync_bank_enable : pilot_read_valid;
    bank_clear   = freeze ? sync_bank_clear : pilot_read_first;
    bank_capture = freeze ? sync_bank_capture : pass_done;
    bank_offset  = freeze ? sync_bank_offset : pilot_read_offset;
    bank_select  = freeze ? sync_bank_select : pilot_select;
    for (int p = 0; p < 2; p++) begin
      bank_i[p] = freeze ? sync_bank_i[p] : pilot_read_link ? search_i[2 + p] : search_i[p];
      bank_q[p] = freeze ? sync_bank_q[p] : pilot_read_link ? search_q[2 + p] : search_q[p];
    end
  end

  pnt_acq_correlator bank (
    .clk, .enable(bank_enable), .clear(bank_clear), .capture(bank_capture), .offset(bank_offset),
    .x_i(bank_i), .x_q(bank_q), .select(bank_select), .read_i(bank_read_i), .read_q(bank_read_q)
  );

  // the shadow holds a pass three cycles after its capture request
  logic [1:0] captured;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) captured <= '0;
    else     captured <= {captured[0], bank_capture && !freeze};
  end

  // each captured pass goes to the pilot table at {half, r, s}, written a
  // cycle after its select because the bank registers the select
  logic        unloading, table_write, unload_end;
  logic [4:0]  table_write_address;
  logic [1:0]  unload_pass;
  logic [39:0] pilot_table [32];
  logic [4:0]  table_address, gather_address, report_address_table;
  logic [39:0] table_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      unloading    <= 1'b0;
      pilot_select <= '0;
    end else if (abort) begin
      unloading <= 1'b0;
    end else if (captured[1]) begin
      unloading    <= 1'b1;
      pilot_select <= '0;
    end else if (unloading) begin
      pilot_select <= pilot_select + 3'd1;
      if (pilot_select == 3'd7) unloading <= 1'b0;
    end
  end

  logic [1:0] captured_pass;

  always_ff @(posedge clk) begin
    if (pass_done) captured_pass <= pass_done_pass;
    if (captured[1]) unload_pass <= captured_pass;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) table_write <= 1'b0;
    else     table_write <= unloading;
  end

  always_ff @(posedge clk) begin
    table_write_address <= {unload_pass[0], unload_pass[1], pilot_select};
    if (table_write)
      pilot_table[table_write_address] <= {bank_read_q, bank_read_i};
  end

  assign table_data = pilot_table[table_address];

  // path angles: whole pilot section, first half and second half of each
  // path, each built from the co-polar entries of the table
  logic               solving, gathering, cordic_start, cordic_done, solved;
  logic [3:0]         job;
  logic [1:0]         gather_count;
  logic signed [19:0] cordic_x, cordic_y;
  logic [15:0]        cordic_angle;
  logic [15:0]        path_angle [4];
  logic [15:0]        first_angle [4];
  logic [15:0]        second_angle [4];
  logic               unloaded;
  logic               gather_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      unload_end <= 1'b0;
      unloaded   <= 1'b0;
    end else begin
      unload_end <= unloading && pilot_select == 3'd7 && unload_pass == 2'd3 && !abort;
      unloaded   <= unload_end && !abort;
    end
  end

  // entry gather_count of the job: kind 0 takes both halves of H and V,
  // kinds 1 and 2 one half; the address is {half, r, s}, r = 2a + p, s = 2b + p
  always_comb begin
    logic half, polarization;
    half           = job[1:0] == 2'd0 ? gather_count[1] : job[1:0] == 2'd2;
    polarization   = gather_count[0];
    gather_address = {half, job[3], polarization, job[2], polarization};
    gather_last    = job[1:0] == 2'd0 ? gather_count == 2'd3 : gather_count == 2'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      solving      <= 1'b0;
      gathering    <= 1'b0;
      cordic_start <= 1'b0;
      solved       <= 1'b0;
      job          <= '0;
      gather_count <= '0;
    end else if (abort) begin
      solving      <= 1'b0;
      gathering    <= 1'b0;
      cordic_start <= 1'b0;
      solved       <= 1'b0;
    end else begin
      cordic_start <= 1'b0;
      solved       <= 1'b0;
      if (unloaded) begin
        solving      <= 1'b1;
        gathering    <= 1'b1;
        job          <= '0;
        gather_count <= '0;
      end else if (gathering) begin
        gather_count <= gather_count + 2'd1;
        if (gather_last) begin
          gathering    <= 1'b0;
          cordic_start <= 1'b1;
        end
      end else if (solving && cordic_done) begin
        if (job == 4'b1110) begin
          solving <= 1'b0;
          solved  <= 1'b1;
        end else begin
          job          <= job[1:0] == 2'd2 ? {job[3:2] + 2'd1, 2'd0} : job + 4'd1;
          gathering    <= 1'b1;
          gather_count <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gathering) begin
      cordic_x <= (gather_count == 2'd0 ? 20'sd0 : cordic_x) + $signed(table_data[19:0]);
      cordic_y <= (gather_count == 2'd0 ? 20'sd0 : cordic_y) + $signed(table_data[39:20]);
    end
  end

  pnt_acq_cordic cordic (
    .clk, .rst, .start(cordic_start), .x(cordic_x), .y(cordic_y),
    .done(cordic_done), .angle(cordic_angle)
  );

  always_ff @(posedge clk) begin
    if (solving && cordic_done)
      case (job[1:0])
        2'd0:    path_angle[job[3:2]]   <= cordic_angle;
        2'd1:    first_angle[job[3:2]]  <= cordic_angle;
        default: second_angle[job[3:2]] <= cordic_angle;
      endcase
  end

  // d, t0, t1 and their steps per 16 symbols over three register stages;
  // path (a, b) at a * 2 + b
  logic [15:0]        reference_angle [4];
  logic [15:0]        phase [3];
  logic signed [15:0] step [3];
  logic [15:0]        t0, t1, e0, e1, turn [4];
  logic [15:0]        d0, d1, step_d0, step_d1, d_gap, step_gap;
  logic               solved_1, solved_2, solved_3, solved_4, solved_5;

  always_comb begin
    for (int p = 0; p < 4; p++) reference_angle[p] = reference_angles[16*p +: 16];
    d_gap    = d1 - d0;
    step_gap = step_d1 - step_d0;
  end

  always_ff @(posedge clk) begin
    if (solved) begin
      t0 <= path_angle[2] - reference_angle[2];
      t1 <= path_angle[3] - reference_angle[3];
      e0 <= path_angle[0] - reference_angle[0];
      e1 <= path_angle[1] - reference_angle[1];
      for (int p = 0; p < 4; p++) turn[p] <= second_angle[p] - first_angle[p];
    end
    if (solved_1) begin
      d0      <= e0 - t0;
      d1      <= e1 - t1;
      step_d0 <= turn[0] - turn[2];
      step_d1 <= turn[1] - turn[3];
    end
    if (solved_2) begin
      phase[0] <= d0 + 16'($signed(d_gap) >>> 1);
      phase[1] <= t0;
      phase[2] <= t1;
      step[0]  <= $signed(step_d0 + 16'($signed(step_gap) >>> 1));
      step[1]  <= $signed(turn[2]);
      step[2]  <= $signed(turn[3]);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      solved_1       <= 1'b0;
      solved_2       <= 1'b0;
      solved_3       <= 1'b0;
      solved_4       <= 1'b0;
      solved_5       <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      solved_1 <= solved && !abort;
      solved_2 <= solved_1 && !abort;
      solved_3 <= solved_2 && !abort;
      solved_4 <= solved_3 && !abort;
      solved_5 <= solved_4 && !abort;
      if (abort || decide_now)
        result_pending <= 1'b0;
      else if (solved_5)
        result_pending <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (resync_now)
      assert (!(aligned_valid && pilots_1) && !pilot_start && !pilot_reading && !pilot_read_valid
              && captured == '0 && !unloading && !table_write && !unload_end && !unloaded
              && !solving && !solved && !solved_1 && !solved_2 && !solved_3 && !solved_4 && !solved_5)
        else $error("pnt_acquisition: resync while the pilot chain is busy");
  end
`endif

  // predictor state th = p - w L/2 for the load; p is the phase of the
  // vector at LOAD_OFFSET, extrapolated from the pilot centre 79.5
  function automatic logic [31:0] times_span(input logic signed [15:0] value);
    logic [31:0] total;
    total = '0;
    for (int b = 0; b < 15; b++)
      if (LOAD_SPAN[b]) total = total + (32'(value) << b);
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (solved_3)
      for (int k = 0; k < 3; k++) begin
        loop_load_frequency[k] <= 32'(step[k]) <<< 12;
        loop_load_phase[k]     <= {phase[k], 16'd0} + (times_span(step[k]) <<< 11);
      end
  end

  // loop angles of the vector at offset 80, as loop phases, taken a cycle
  // after they arrive
  logic [ANGLE_LATENCY:0] marker;
  logic                   snapshot_take;
  logic [15:0]            angle_d_1, angle_t0_1, angle_t1_1;
  logic                   out_first, out_check;   // locked output at offset 0, 80
  logic [15:0]            snapshot [3];
  logic                   snapshot_taken;
  logic [15:0]            distance [3];
  logic                   far [3];
  logic                   far_1 [3];
  logic                   running_1, running_2, snapshot_taken_1, snapshot_taken_2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      marker         <= '0;
      snapshot_take  <= 1'b0;
      snapshot_taken <= 1'b0;
    end else begin
      marker        <= {marker[ANGLE_LATENCY-1:0], out_check};
      snapshot_take <= marker[ANGLE_LATENCY-1] && angle_valid;
      if (out_first)
        snapshot_taken <= 1'b0;
      else if (snapshot_take)
        snapshot_taken <= loop_run;
    end
  end

  always_ff @(posedge clk) begin
    angle_d_1  <= angle_d;
    angle_t0_1 <= angle_t0;
    angle_t1_1 <= angle_t1;
    if (snapshot_take) begin
      snapshot[0] <= -angle_d_1;
      snapshot[1] <= -angle_t0_1;
      snapshot[2] <= -angle_t1_1;
    end
  end

  // Outside -2^13 to 2^13 a distance is far. The check takes three cycles,
  // so a result is pending two cycles after solved_3 to let the fault settle.
  always_comb begin
    for (int k = 0; k < 3; k++)
      far[k] = !(distance[k][15:CHECK_BITS] == '0 || distance[k][15:CHECK_BITS] == '1
                 || distance[k] == 16'(1 << CHECK_BITS));
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      distance[k] <= phase[k] - snapshot[k];
      far_1[k]    <= far[k];
    end
    running_1        <= running;
    running_2        <= running_1;
    snapshot_taken_1 <= snapshot_taken;
    snapshot_taken_2 <= snapshot_taken_1;
  end

  // A running frame without a snapshot counts as a fault. The agreement
  // stands for thousands of cycles around the decision, so its register
  // stage costs nothing.
  logic disagreed;

  always_ff @(posedge clk) begin
    disagreed <= agreement_valid && agreement_fault;
    fault     <= running_2 && (!snapshot_taken_2 || far_1[0] || far_1[1] || far_1[2] || disagreed);
  end

  // S2: vector to the datapath
  logic [K_WIDTH-1:0] frame_base;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid   <= 1'b0;
      out_advance <= 1'b0;
      out_first   <= 1'b0;
      out_check   <= 1'b0;
      loop_load  <= 1'b0;
      loop_run   <= 1'b0;
      frame_base <= -K_WIDTH'(N / L);
    end else begin
      out_valid <= aligned_valid;
      out_first <= aligned_valid && output_locked_1 && output_offset_1 == '0;
      // the vector that starts the loop or ends a block of the running loop,
      // and not a reload, which keeps the frame's block
      out_advance <= aligned_valid && ((load_1 && !loop_run) || (paired && !resync_1 && loop_run &&
                     (!output_locked_1 || output_offset_1 == OFFSET_WIDTH'(N - 1))));
      out_check <= aligned_valid && output_locked_1 && output_offset_1 == OFFSET_WIDTH'(80);
      loop_load <= aligned_valid && load_1;
      if (!paired || resync_1)
        loop_run <= 1'b0;
      else if (aligned_valid && load_1)
        loop_run <= 1'b1;
      if (out_first)
        frame_base <= frame_base + K_WIDTH'(N / L);
    end
  end

  always_ff @(posedge clk) begin
    out_locked <= output_locked_1;
    out_offset <= output_locked_1 ? output_offset_1 : OFFSET_WIDTH'(N - 1);
    out_epoch  <= epoch;
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      out_i[r] = stored_i[r];
      out_q[r] = stored_q[r];
    end
  end

  assign loop_load_subblock = frame_base + K_WIDTH'(LOAD_OFFSET / L);

  // pilot report: C_rs of the whole pilot section, four cycles per entry,
  // then the snapshot
  logic [6:0]         report_count;
  logic               reporting, report_running, report_fault, report_disagreed;
  logic [15:0]        report_snapshot [3];
  logic signed [19:0] first_i, first_q;
  logic signed [19:0] whole_i, whole_q;
  logic [5:0]         word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reporting    <= 1'b0;
      report_count <= '0;
    end else if (pop && decide_now) begin
      reporting    <= 1'b1;
      report_count <= '0;
    end else if (reporting) begin
      report_count <= report_count + 7'd1;
      if (report_count == 7'd65) reporting <= 1'b0;
    end
  end

  // the snapshot is copied a cycle after the decision, when it still holds
  logic report_take;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) report_take <= 1'b0;
    else     report_take <= decide_now;
  end

  always_ff @(posedge clk) begin
    if (decide_now) begin
      report_running   <= running;
      report_fault     <= fault;
      report_disagreed <= running && disagreed;
    end
    if (report_take)
      for (int k = 0; k < 3; k++)
        report_snapshot[k] <= report_running ? snapshot[k] : 16'd0;
  end

  // the table is free while reporting, because the solver finished before
  // the decision and the next pilots are a frame away
  assign report_address_table = {report_count[1:0] != 2'd0, report_count[5:2]};
  assign table_address = reporting ? report_address_table : gather_address;

  always_ff @(posedge clk) begin
    if (report_count[1:0] == 2'd0) begin
      first_i <= $signed(table_data[19:0]);
      first_q <= $signed(table_data[39:20]);
    end
    if (report_count[1:0] == 2'd1) begin
      whole_i <= first_i + $signed(table_data[19:0]);
      whole_q <= first_q + $signed(table_data[39:20]);
    end
  end

  always_comb begin
    if (report_count[6])
      word = report_count[0] ? 6'd33 : 6'd32;
    else
      word = {1'b0, report_count[5:2], report_count[0]};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) report_valid <= 1'b0;
    else     report_valid <= reporting && (report_count[6] || report_count[1]);
  end

  always_ff @(posedge clk) begin
    report_address <= word;
    if (report_count[6] && !report_count[0])
      report_data <= {report_snapshot[1], report_snapshot[0]};
    else if (report_count[6])
      report_data <= {13'd0, report_disagreed, report_fault, report_running, report_snapshot[2]};
    else if (report_count[0])
      report_data <= 32'(whole_q);
    else
      report_data <= 32'(whole_i);
  end

  assign status_paired = link_paired;
  assign status_locked = locked;

endmodule
