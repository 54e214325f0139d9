`timescale 1ns/1ps

module sample_reset_tb;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime SMP_PERIOD = 25.0;
  localparam realtime RESET_LENGTH = 300.0;
  localparam realtime POINTER_SKEW = 1.0;
  localparam int MAX_TOKENS = 4096;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        rst_core_pin_n;
  logic        rst_smp_pin_n;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [63:0] sample_word;
  logic        sample_valid;
  logic        overflow;
  logic [12:0] status;
  wire  [3:0][31:0] traces;
  wire  [3:0][31:0] drops;

  // the top's reset synchronizers, the FIFO and the status flags
  das_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_pin_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_core_n)
  );

  das_reset_sync u_rst_smp (
    .clk        (clk_smp),
    .rst_n      (rst_smp_pin_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_smp_n)
  );

  das_sample_fifo u_fifo (
    .clk_smp        (clk_smp),
    .clk_core       (clk_core),
    .rst_smp_pin_n  (rst_smp_pin_n),
    .rst_core_pin_n (rst_core_pin_n),
    .rst_smp_n      (rst_smp_n),
    .rst_core_n     (rst_core_n),
    .test_mode      (1'b0),
    .test_enable    (1'b0),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .sample_word    (sample_word),
    .sample_valid   (sample_valid),
    .overflow       (overflow)
  );

  das_event_counters u_counters (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .axi_phase       (1'b0),
    .trailer_taken   (1'b0),
    .trailer_channel (2'd0),
    .trailer_flags   (3'd0),
    .status_clear    (13'd0),
    .sample_overflow (overflow),
    .status          (status),
    .traces          (traces),
    .drops           (drops)
  );

  // clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  end

  realtime core_edge = 0.0;
  realtime smp_edge = 0.0;

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_smp) smp_edge = $realtime;

  // errors
  int    errors = 0;
  bit    judging = 1'b0;
  string phase = "power-on reset";

  // the first few errors of each kind are printed
  string kinds [$];
  int    kind_counts [$];

  function automatic void fail(input string kind, input string message);
    int position;
    errors++;
    position = -1;
    for (int i = 0; i < kinds.size() && position < 0; i++) begin
      if (kinds[i] == kind) begin
        position = i;
      end
    end
    if (position < 0) begin
      kinds.push_back(kind);
      kind_counts.push_back(0);
      position = kinds.size() - 1;
    end
    kind_counts[position]++;
    if (kind_counts[position] <= 3) begin
      $display("ERROR %s (%0.3f ns, %s)", message, $realtime, phase);
    end
  endfunction

  // read side changes only at rising clk_core edges while rst_core_n is high
  function automatic void read_side_change(input string name);
    if (judging && rst_core_n === 1'b1 && $realtime != core_edge) begin
      fail(name, $sformatf("read side: %s changed %0.3f ns after the clk_core edge at %0.3f ns, with rst_core_n high",
                     name, $realtime - core_edge, core_edge));
    end
  endfunction

  always @(u_fifo.sample_valid) read_side_change("u_fifo.sample_valid");
  always @(u_fifo.sample_word) read_side_change("u_fifo.sample_word");
  always @(u_fifo.read_binary) read_side_change("u_fifo.read_binary");
  always @(u_fifo.read_gray) read_side_change("u_fifo.read_gray");
  always @(u_fifo.u_sync_write_pointer.q) read_side_change("u_fifo.u_sync_write_pointer.q");

  // no drop at all, since the stream never fills the FIFO
  always @(posedge u_fifo.drop) begin
    if (judging && $realtime != smp_edge) begin
      fail("drop between edges", $sformatf("write side: u_fifo.drop rose %0.3f ns after the clk_smp edge at %0.3f ns",
                     $realtime - smp_edge, smp_edge));
    end
  end

  always @(posedge clk_smp) begin
    string state;
    state = "while the write side is in reset";
    if (u_fifo.write_rst_n === 1'b1) begin
      state = "in a stream that never fills the FIFO";
    end
    if (judging && u_fifo.drop !== 1'b0) begin
      fail("drop counted", $sformatf("write side: a drop counted at the clk_smp edge %s (write_rst_n %b, write_gray %b, read pointer %b)",
                     state, u_fifo.write_rst_n, u_fifo.write_gray, u_fifo.u_sync_read_pointer.q));
    end
  end

  always @(u_fifo.overflow_request) begin
    if (judging) begin
      fail("overflow_request", $sformatf("write side: overflow_request changed to %b", u_fifo.overflow_request));
    end
  end

  always @(posedge clk_core) begin
    if (judging && overflow !== 1'b0) begin
      fail("overflow", "overflow is high at a clk_core edge");
    end
  end

  always @(status[12]) begin
    if (judging && status[12] !== 1'b0) begin
      fail("status", "STATUS[12] reports a sample overflow");
    end
  end

  // in the netlist write_gray and the read pointer synchronizer clear through
  // different buffers, so the synchronizer output is held for POINTER_SKEW at
  // the write side's reset. it is then forced clear until the reset ends,
  // because a released variable would keep its old value up to the next edge
  bit         skew_enabled = 1'b0;
  logic [3:0] held_pointer;

  always @(negedge u_fifo.write_rst_n) begin
    if (skew_enabled) begin
      held_pointer = u_fifo.u_sync_read_pointer.q;
      force u_fifo.u_sync_read_pointer.q = held_pointer;
      #(POINTER_SKEW);
      force u_fifo.u_sync_read_pointer.q = 4'd0;
      if (u_fifo.write_rst_n !== 1'b1) begin
        @(posedge u_fifo.write_rst_n);
      end
      release u_fifo.u_sync_read_pointer.q;
    end
  end

  // one offer every stream_gap clk_smp edges while offers_left is not 0,
  // without end while it is negative
  int stream_gap = 8;
  int offers_left = 0;
  int gap_count = 0;
  int next_token = 1;

  always @(posedge clk_smp) begin
    bit offer;
    gap_count++;
    offer = offers_left != 0 && gap_count >= stream_gap;
    if (offer) begin
      gap_count = 0;
      if (offers_left > 0) begin
        offers_left--;
      end
      smp_data <= {32'(next_token), ~32'(next_token)};
      next_token++;
    end
    smp_valid <= offer;
  end

  // a word is taken from the third rising clk_smp edge at which both reset
  // pins are sampled high
  localparam byte PUSHED = 1;
  localparam byte REFUSED = 2;
  localparam byte DELIVERED = 3;

  byte         token_state [MAX_TOKENS];
  logic [63:0] waiting [$];
  int          losable = 0;
  int          high_edges = 0;
  int          pushed_since_reset = 0;
  int          offered = 0;
  int          pushed = 0;
  int          refused = 0;
  int          delivered = 0;
  int          lost = 0;
  int          sample_index = 0;

  always @(posedge clk_smp) begin
    int token;
    if (rst_smp_pin_n === 1'b1 && rst_core_pin_n === 1'b1) begin
      high_edges++;
    end else begin
      high_edges = 0;
      pushed_since_reset = 0;
    end
    if (smp_valid === 1'b1) begin
      token = int'(smp_data[63:32]);
      offered++;
      if (high_edges >= 3) begin
        waiting.push_back(smp_data);
        token_state[token] = PUSHED;
        pushed++;
        pushed_since_reset++;
      end else begin
        token_state[token] = REFUSED;
        refused++;
      end
    end
  end

  // words pushed before an assertion of rst_smp_n may be lost, and they are
  // the first losable words of the queue
  always @(negedge rst_smp_pin_n) begin
    losable = waiting.size();
  end

  function automatic void deliver(input logic [63:0] word);
    int token;
    int position;
    logic [63:0] skipped;
    token = int'(word[63:32]);
    position = -1;
    for (int i = 0; i < waiting.size() && position < 0; i++) begin
      if (waiting[i] === word) begin
        position = i;
      end
    end
    if (position < 0) begin
      if ($isunknown(word) || word[31:0] !== ~word[63:32] || token <= 0 || token >= next_token) begin
        fail("scoreboard", $sformatf("scoreboard: sample %0d is %h, a word that was never offered", sample_index, word));
      end else if (token_state[token] == REFUSED) begin
        fail("scoreboard", $sformatf("scoreboard: sample %0d is word %0d, offered while the write side was in reset", sample_index, token));
      end else if (token_state[token] == DELIVERED) begin
        fail("scoreboard", $sformatf("scoreboard: sample %0d repeats word %0d", sample_index, token));
      end else begin
        fail("scoreboard", $sformatf("scoreboard: sample %0d is word %0d, which had been lost", sample_index, token));
      end
      return;
    end
    for (int i = 0; i < position; i++) begin
      skipped = waiting.pop_front();
      if (losable == 0) begin
        fail("scoreboard", $sformatf("scoreboard: word %0d skipped at sample %0d, pushed after the last sample reset",
                       int'(skipped[63:32]), sample_index));
      end else begin
        losable--;
      end
      lost++;
    end
    skipped = waiting.pop_front();
    if (losable > 0) begin
      losable--;
    end
    token_state[token] = DELIVERED;
    delivered++;
  endfunction

  // core side, counted as the sample index counts
  always @(posedge clk_core) begin
    if (judging && rst_core_n === 1'b1) begin
      if ($isunknown(sample_valid)) begin
        fail("unknown", "sample_valid is unknown at a clk_core edge");
      end else if (sample_valid) begin
        deliver(sample_word);
        sample_index++;
      end
    end
  end

  // sequence steps
  task automatic after_smp_edges(input int count);
    repeat (count) @(posedge clk_smp);
    #0.1;
  endtask

  task automatic stream(input int gap, input int count);
    stream_gap = gap;
    offers_left = count;
  endtask

  task automatic drain(input string name);
    logic [63:0] skipped;
    stream(8, 0);
    after_smp_edges(24);
    while (waiting.size() > 0 && losable > 0) begin
      skipped = waiting.pop_front();
      losable--;
      lost++;
    end
    if (waiting.size() != 0) begin
      fail("scoreboard", $sformatf("%s: %0d pushed words were never delivered", name, waiting.size()));
    end
  endtask

  // the release is followed by offers at the second and third edges with the
  // pin high, and only the third is taken
  task automatic release_sample_reset();
    rst_smp_pin_n = 1'b1;
    stream(1, 2);
    after_smp_edges(4);
    stream(8, -1);
  endtask

  task automatic read_side_trial(input realtime before_edge, input bit burst);
    int lost_before;
    int errors_before;
    realtime asserted;
    string stimulus;
    lost_before = lost;
    errors_before = errors;
    stimulus = "in a sample_valid cycle";
    if (burst) begin
      stimulus = "in a sample_valid cycle after a burst";
      stream(1, 4);
      after_smp_edges(1);
    end
    @(posedge sample_valid);
    #(CORE_PERIOD - before_edge);
    if (sample_valid !== 1'b1) begin
      fail("sequence", "read side: sample_valid is not 1 where the trial asserts rst_smp_n");
    end
    asserted = $realtime;
    rst_smp_pin_n = 1'b0;
    stream(8, -1);
    #(RESET_LENGTH);
    release_sample_reset();
    after_smp_edges(80);
    $display("TRIAL read side: rst_smp_n asserted at %0.3f ns, %0.3f ns before a clk_core edge %s, words lost %0d, errors %0d",
             asserted, before_edge, stimulus, lost - lost_before, errors - errors_before);
  endtask

  task automatic write_side_trial(input realtime before_edge);
    int errors_before;
    realtime asserted;
    errors_before = errors;
    stream(8, 0);
    while (pushed_since_reset % 16 != 8) begin
      stream(8, 1);
      after_smp_edges(9);
    end
    after_smp_edges(8);
    if (u_fifo.write_gray !== 4'b1100 || u_fifo.u_sync_read_pointer.q !== 4'b1100
        || u_fifo.read_gray !== 4'b1100 || u_fifo.u_sync_write_pointer.q !== 4'b1100) begin
      fail("sequence", $sformatf("write side: the trial needs both pointers at 1100 in an empty FIFO, found write %b, read %b, synchronized %b and %b",
                     u_fifo.write_gray, u_fifo.read_gray, u_fifo.u_sync_read_pointer.q, u_fifo.u_sync_write_pointer.q));
    end

    // one offer at the edge after next, and the pin low just before it
    stream(1, 1);
    after_smp_edges(1);
    #(SMP_PERIOD - 0.1 - before_edge);
    if (smp_valid !== 1'b1) begin
      fail("sequence", "write side: smp_valid is not 1 ahead of the trial's edge");
    end
    asserted = $realtime;
    rst_smp_pin_n = 1'b0;
    @(posedge clk_smp);
    if ($realtime - asserted >= POINTER_SKEW || u_fifo.write_rst_n !== 1'b0 || u_fifo.full !== 1'b1) begin
      fail("sequence", $sformatf("write side: the clk_smp edge %0.3f ns after the assertion does not see the skew (write_rst_n %b, full %b)",
                     $realtime - asserted, u_fifo.write_rst_n, u_fifo.full));
    end
    stream(8, -1);
    #(RESET_LENGTH);
    release_sample_reset();
    after_smp_edges(80);
    $display("TRIAL write side: rst_smp_n asserted at %0.3f ns, %0.3f ns before a clk_smp edge with smp_valid 1, pointers at 1100, errors %0d",
             asserted, before_edge, errors - errors_before);
  endtask

  // offsets before the clk_core edge that ends a sample_valid cycle
  realtime offsets [6] = '{2.0, 0.5, 3.5, 5.0, 6.5, 8.0};

  initial begin
    #1;
    rst_core_pin_n = 1'b0;
    rst_smp_pin_n = 1'b0;
    #100;
    rst_core_pin_n = 1'b1;
    rst_smp_pin_n = 1'b1;
    after_smp_edges(8);
    judging = 1'b1;
    skew_enabled = 1'b1;

    phase = "no reset";
    stream(8, 48);
    after_smp_edges(8 * 48 + 8);
    stream(1, 8);
    after_smp_edges(16);
    stream(8, 16);
    after_smp_edges(8 * 16 + 8);
    drain(phase);
    if (lost != 0) begin
      fail("scoreboard", $sformatf("no reset: %0d words lost", lost));
    end
    $display("TRIAL no reset: %0d words offered, %0d delivered in order, none lost", offered, delivered);

    phase = "read side";
    stream(8, -1);
    foreach (offsets[i]) begin
      read_side_trial(offsets[i], i % 2);
    end
    drain(phase);

    phase = "write side";
    write_side_trial(0.4);
    write_side_trial(0.8);
    drain(phase);

    if (sample_index != pushed - lost) begin
      fail("scoreboard", $sformatf("sample index %0d, where %0d words were pushed and %0d lost", sample_index, pushed, lost));
    end
    if (refused == 0) begin
      fail("sequence", "no sample was offered while the write side was in reset");
    end
    $display("SAMPLE RESET %0d offered, %0d pushed, %0d refused in reset, %0d delivered, %0d lost, sample index %0d, STATUS[12] %b",
             offered, pushed, refused, delivered, lost, sample_index, status[12]);
    if (errors == 0) begin
      $display("SAMPLE RESET PASS at %0.3f ns", $realtime);
    end else begin
      for (int i = 0; i < kinds.size(); i++) begin
        $display("ERRORS %0d of kind %s", kind_counts[i], kinds[i]);
      end
      $display("SAMPLE RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("SAMPLE RESET FAIL: the sequence did not end");
    $finish;
  end

endmodule
