module latency_probe;

  localparam logic [1:0] KIND_PRECINCT_END = 2'd2;

  wire       clk = gunnel_rc_tb.dut.u_core.u_hull_tracker.clk;
  wire       rst_n = gunnel_rc_tb.dut.u_core.u_hull_tracker.rst_n;
  wire       bc_valid = gunnel_rc_tb.dut.u_core.u_hull_tracker.bc_valid;
  wire       bc_marker = gunnel_rc_tb.dut.u_core.u_hull_tracker.bc_marker;
  wire       thr_valid = gunnel_rc_tb.dut.u_core.u_hull_tracker.thr_valid;
  wire       msg_valid = gunnel_rc_tb.dut.u_core.u_hull_tracker.msg_valid;
  wire       msg_ready = gunnel_rc_tb.dut.u_core.u_hull_tracker.msg_ready;
  wire [1:0] msg_kind = gunnel_rc_tb.dut.u_core.u_hull_tracker.msg_kind;
  wire       null_write = gunnel_rc_tb.dut.u_core.u_hull_tracker.null_write;
  wire [4:0] survivors = gunnel_rc_tb.dut.u_core.u_hull_tracker.survivors;
  wire       precinct_wait = (gunnel_rc_tb.dut.u_core.u_hull_tracker.state
                              == gunnel_rc_tb.dut.u_core.u_hull_tracker.PRECINCT_WAIT);

  longint cycle = 0;
  int     session = 0;
  bit     in_reset = 1'b1;
  bit     valid_before = 1'b0;
  bit     fresh = 1'b0;

  // precincts numbered from reset, by P_END acceptance and by marker
  int     accepted = 0;
  int     markers = 0;
  int     handed = 0;
  bit     wait_before = 1'b0;

  // precinct whose marker has not gone out yet
  bit     point_seen = 1'b0;
  longint point_cycle = 0;
  string  point_kind = "";
  bit     end_seen = 1'b0;
  longint end_cycle = 0;

  // precinct whose marker has gone out, waiting for its thresholds
  bit     waiting = 1'b0;
  int     waiting_number = 0;
  longint waiting_start = 0;
  longint waiting_point = 0;
  longint waiting_end = 0;
  longint waiting_marker = 0;
  string  waiting_kind = "";
  bit     waiting_late = 1'b0;

  int     counted = 0;
  int     worst = -1;
  int     open_precincts = 0;
  longint wait_cycles = 0;
  int     errors = 0;

  function automatic void error(string message);
    errors++;
    $display("latency: error at %0t, session %0d, precinct %0d: %s", $time, session, markers, message);
  endfunction

  always @(posedge clk) begin
    bit    offered;
    bit    held;
    bit    rise;
    int    count;
    string late;

    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        if (waiting)
          error($sformatf("reset %0d cycles after the marker, before new thresholds", cycle - waiting_marker));
        if (point_seen || end_seen || (accepted > markers))
          open_precincts++;
      end
      in_reset = 1'b1;
      valid_before = 1'b0;
      fresh = 1'b0;
      accepted = 0;
      markers = 0;
      handed = 0;
      wait_before = 1'b0;
      point_seen = 1'b0;
      end_seen = 1'b0;
      waiting = 1'b0;
    end else begin
      if (in_reset)
        session++;
      in_reset = 1'b0;
      rise = thr_valid && !valid_before;

      // count end
      if (waiting && rise) begin
        count = int'(cycle - waiting_start);
        counted++;
        if (count > worst)
          worst = count;
        late = "";
        if (waiting_late)
          late = " late_end";
        $display("latency: session %0d precinct %0d count %0d kind %s%s start %0d point %0d end %0d marker %0d valid %0d time %0t",
                 session, waiting_number, count, waiting_kind, late, waiting_start, waiting_point, waiting_end,
                 waiting_marker, cycle, $time);
        waiting = 1'b0;
      end

      // the marker is on the broadcast a cycle after the tracker sends it, so the thresholds still count
      // as valid in the cycle before bc_marker and no longer in its own cycle
      if (rise)
        fresh = 1'b1;
      if (bc_marker)
        fresh = 1'b0;

      // marker
      if (bc_marker) begin
        if (waiting)
          error("marker before the previous precinct's thresholds were valid");
        if (!end_seen)
          error("marker without its P_END offered while the thresholds were valid");
        waiting = 1'b1;
        waiting_number = markers;
        waiting_point = point_seen ? point_cycle : -1;
        waiting_end = end_seen ? end_cycle : -1;
        waiting_start = end_cycle;
        if (point_seen && (!end_seen || (point_cycle > end_cycle)))
          waiting_start = point_cycle;
        waiting_marker = cycle;
        waiting_kind = point_seen ? point_kind : "empty";
        waiting_late = point_seen && end_seen && (end_cycle > point_cycle);
        markers++;
        point_seen = 1'b0;
        end_seen = 1'b0;
      end

      // last point
      if (bc_valid) begin
        point_seen = 1'b1;
        point_cycle = cycle;
        point_kind = "survivor";
      end
      if (null_write) begin
        if (survivors != 5'd0)
          error("null entry written with survivors");
        point_seen = 1'b1;
        point_cycle = cycle + 1;
        point_kind = "null";
      end

      // the P_END on offer belongs to precinct number accepted and the one held to accepted - 1; only
      // the precinct that waits for its marker can start the count, so a P_END still held after its
      // marker never counts for the next precinct, and only once the precinct before has been handed
      // over, which the tracker does as it leaves PRECINCT_WAIT
      if (wait_before && !precinct_wait)
        handed++;
      offered = msg_valid && (msg_kind == KIND_PRECINCT_END) && (accepted == markers);
      held = precinct_wait && (accepted == markers + 1);
      if ((offered || held) && (handed >= markers) && thr_valid && fresh && !end_seen) begin
        end_seen = 1'b1;
        end_cycle = cycle + 1;
      end

      if (msg_valid && msg_ready && (msg_kind == KIND_PRECINCT_END))
        accepted++;
      if ((accepted > markers + 1) || (accepted < markers - 1))
        error($sformatf("%0d P_END accepted against %0d markers", accepted, markers));
      if (precinct_wait)
        wait_cycles++;
      wait_before = precinct_wait;

      valid_before = thr_valid;
      cycle++;
    end
  end

  final begin
    if (!in_reset && waiting)
      error("run ended after the marker, before new thresholds");
    if (!in_reset && (point_seen || end_seen || (accepted > markers)))
      open_precincts++;
    $display("latency: done, %0d sessions, %0d precincts counted, worst %0d, %0d open at a reset or the end, %0d cycles in PRECINCT_WAIT, %0d errors",
             session, counted, worst, open_precincts, wait_cycles, errors);
  end

endmodule

bind gunnel_rc_tb latency_probe probe ();
