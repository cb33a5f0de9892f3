// Unit bench of the March C- sequencer with a 256x32, a 256x48 and a 512x64 collar.
`timescale 1ns / 1ps

module bsm_bist_tb;

  // Expected fail bits {512x64, 256x48, 256x32} for the model build in use.
`ifdef STUCK_MODEL
  localparam logic [2:0] EXPECTED_FAIL = 3'b110;
`else
  localparam logic [2:0] EXPECTED_FAIL = 3'b000;
`endif

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic        busy;
  logic        done;
  logic        bist_started;
  logic [2:0]  fail_in;
  logic [2:0]  fail_out;
  logic        bist_run;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_expect;
  logic        bist_clear;

  logic        func_men = 1'b0;   // functional reader on every collar
  logic        func_wen = 1'b0;   // 256x32 only
  logic        func_ren = 1'b1;
  logic [7:0]  func_addr = 8'd3;
  logic [31:0] func_din = '0;
  int          functional_accesses = 0;
  logic [31:0] dout32;
  logic [47:0] dout48;
  logic [63:0] dout64;

  int          errors = 0;
  int          started_pulses = 0;

  always #3.90625 clk = ~clk;

  // DESIGN
  bsm_bist #(.MACROS(3)) u_bist (
    .clk(clk),
    .rst(rst),
    .start(start),
    .busy(busy),
    .done(done),
    .bist_started(bist_started),
    .fail_in(fail_in),
    .fail_out(fail_out),
    .bist_run(bist_run),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear)
  );

  bsm_bist_collar #(.WIDTH(32), .ADDR_BITS(8)) u_collar32 (
    .clk(clk), .rst(rst),
    .men(func_men), .wen(func_wen), .ren(func_ren), .addr(func_addr), .din(func_din), .dout(dout32),
    .bist_run(bist_run), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .fail(fail_in[0])
  );

  bsm_bist_collar #(.WIDTH(48), .ADDR_BITS(8)) u_collar48 (
    .clk(clk), .rst(rst),
    .men(func_men), .wen(1'b0), .ren(1'b1), .addr(8'd5), .din('0), .dout(dout48),
    .bist_run(bist_run), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .fail(fail_in[1])
  );

  bsm_bist_collar #(.WIDTH(64), .ADDR_BITS(9)) u_collar64 (
    .clk(clk), .rst(rst),
    .men(func_men), .wen(1'b0), .ren(1'b1), .addr(9'd7), .din('0), .dout(dout64),
    .bist_run(bist_run), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_data(bist_data), .bist_expect(bist_expect), .bist_clear(bist_clear),
    .fail(fail_in[2])
  );

  // MACRO PINS
  logic       pin_en [3];
  logic       pin_men [3];
  logic       pin_bist_men [3];
  logic       pin_bist_wen [3];
  logic       pin_bist_ren [3];
  logic [8:0] pin_addr [3];
  logic       pin_data [3];

  assign pin_en[0] = u_collar32.g_256x32.u_sram.bist_en;
  assign pin_men[0] = u_collar32.g_256x32.u_sram.men;
  assign pin_bist_men[0] = u_collar32.g_256x32.u_sram.bist_men;
  assign pin_bist_wen[0] = u_collar32.g_256x32.u_sram.bist_wen;
  assign pin_bist_ren[0] = u_collar32.g_256x32.u_sram.bist_ren;
  assign pin_addr[0] = {1'b0, u_collar32.g_256x32.u_sram.bist_addr};
  assign pin_data[0] = u_collar32.g_256x32.u_sram.bist_din[0];

  assign pin_en[1] = u_collar48.g_256x48.u_sram.bist_en;
  assign pin_men[1] = u_collar48.g_256x48.u_sram.men;
  assign pin_bist_men[1] = u_collar48.g_256x48.u_sram.bist_men;
  assign pin_bist_wen[1] = u_collar48.g_256x48.u_sram.bist_wen;
  assign pin_bist_ren[1] = u_collar48.g_256x48.u_sram.bist_ren;
  assign pin_addr[1] = {1'b0, u_collar48.g_256x48.u_sram.bist_addr};
  assign pin_data[1] = u_collar48.g_256x48.u_sram.bist_din[47];

  assign pin_en[2] = u_collar64.g_512x64.u_sram.bist_en;
  assign pin_men[2] = u_collar64.g_512x64.u_sram.men;
  assign pin_bist_men[2] = u_collar64.g_512x64.u_sram.bist_men;
  assign pin_bist_wen[2] = u_collar64.g_512x64.u_sram.bist_wen;
  assign pin_bist_ren[2] = u_collar64.g_512x64.u_sram.bist_ren;
  assign pin_addr[2] = u_collar64.g_512x64.u_sram.bist_addr;
  assign pin_data[2] = u_collar64.g_512x64.u_sram.bist_din[63];

  // EXPECTED MARCH
  // Each entry is {write, polarity, address}.
  typedef logic [10:0] operation_t;

  operation_t expected [3][5120];
  int         expected_count [3];
  int         position [3];
  int         accesses [3];
  int         enable_edges [3];

  function automatic void add_operation(int macro, operation_t operation);
    expected[macro][expected_count[macro]] = operation;
    expected_count[macro]++;
  endfunction

  function automatic void build_march(int macro, int depth);
    expected_count[macro] = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 512; step++) begin
        int address;
        address = (element == 3 || element == 4) ? 511 - step : step;
        if (address < depth) begin
          case (element)
            0: add_operation(macro, {1'b1, 1'b0, 9'(address)});
            1: begin
              add_operation(macro, {1'b0, 1'b0, 9'(address)});
              add_operation(macro, {1'b1, 1'b1, 9'(address)});
            end
            2: begin
              add_operation(macro, {1'b0, 1'b1, 9'(address)});
              add_operation(macro, {1'b1, 1'b0, 9'(address)});
            end
            3: begin
              add_operation(macro, {1'b0, 1'b0, 9'(address)});
              add_operation(macro, {1'b1, 1'b1, 9'(address)});
            end
            4: begin
              add_operation(macro, {1'b0, 1'b1, 9'(address)});
              add_operation(macro, {1'b1, 1'b0, 9'(address)});
            end
            default: add_operation(macro, {1'b0, 1'b0, 9'(address)});
          endcase
        end
      end
    end
  endfunction

  // PIN MONITOR
  // Checks the access rule beside A_BIST_EN edges and the March order on every macro.
  logic previous_en [3];
  logic previous_access [3];
  logic check_order = 1'b1;
  logic pending_read [3];
  logic pending_polarity [3];
  logic collar_expect [3];

  assign collar_expect[0] = u_collar32.expect_q;
  assign collar_expect[1] = u_collar48.expect_q;
  assign collar_expect[2] = u_collar64.expect_q;

  always @(posedge clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      logic access;
      access = pin_men[macro] | pin_bist_men[macro];
      if (pin_en[macro] !== previous_en[macro] && !rst) begin
        enable_edges[macro]++;
        if (access || previous_access[macro]) begin
          $display("ERROR macro %0d: access beside an A_BIST_EN edge at %0t", macro, $time);
          errors++;
        end
      end
      if (pin_bist_men[macro] && !pin_en[macro]) begin
        $display("ERROR macro %0d: BIST access with A_BIST_EN low at %0t", macro, $time);
        errors++;
      end
      if (pin_men[macro] && pin_en[macro]) begin
        $display("ERROR macro %0d: functional access during BIST at %0t", macro, $time);
        errors++;
      end
      if (check_order && pending_read[macro] && collar_expect[macro] !== pending_polarity[macro]) begin
        $display("ERROR macro %0d: read polarity %b, expected %b at %0t", macro, collar_expect[macro],
                 pending_polarity[macro], $time);
        errors++;
      end
      pending_read[macro] = 1'b0;
      if (pin_bist_men[macro] && check_order) begin
        operation_t seen;
        seen = {pin_bist_wen[macro], pin_data[macro], pin_addr[macro]};
        if (pin_bist_wen[macro] == pin_bist_ren[macro]) begin
          $display("ERROR macro %0d: write and read enables equal", macro);
          errors++;
        end
        if (position[macro] >= expected_count[macro]) begin
          $display("ERROR macro %0d: access beyond the March", macro);
          errors++;
        end else begin
          operation_t wanted;
          wanted = expected[macro][position[macro]];
          // a read carries its polarity on bist_expect, checked one cycle later
          if (seen[10] != wanted[10] || seen[8:0] != wanted[8:0] || (seen[10] && seen[9] != wanted[9])) begin
            if (errors < 20) begin
              $display("ERROR macro %0d: access %0d is %h, expected %h", macro, position[macro], seen, wanted);
            end
            errors++;
          end
          pending_read[macro] = !seen[10];
          pending_polarity[macro] = wanted[9];
          position[macro]++;
        end
        accesses[macro]++;
      end
      previous_en[macro] = pin_en[macro];
      previous_access[macro] = access;
    end
    if (bist_started) begin
      started_pulses++;
    end
    if (pin_men[0]) begin
      functional_accesses++;
    end
  end

  // PIPELINE DRAINED AT DONE
  // A read on the pins reaches its fail bit three edges later, so done may rise no
  // earlier than four cycles after the last read.
  logic done_before = 1'b0;
  int   since_read = 1000;

  always @(posedge clk) begin
    if (pin_bist_ren[0] || pin_bist_ren[1] || pin_bist_ren[2]) begin
      since_read = 0;
    end else begin
      since_read++;
    end
    if (done && !done_before && since_read < 4) begin
      $display("ERROR done rose %0d cycles after the last read at %0t", since_read, $time);
      errors++;
    end
    done_before = done;
  end

  task automatic reset_for(int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  task automatic clear_counts();
    for (int macro = 0; macro < 3; macro++) begin
      position[macro] = 0;
      accesses[macro] = 0;
      enable_edges[macro] = 0;
    end
    started_pulses = 0;
  endtask

  task automatic expect_equal(string name, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("ERROR %s is %h, expected %h", name, seen, wanted);
      errors++;
    end
  endtask

  task automatic run_full(output int cycles);
    cycles = 0;
    @(negedge clk);
    start = 1'b1;
    do begin
      @(posedge clk);
      cycles++;
    end while (!(done && !busy) && cycles < 7000);
    #1;
  endtask

  initial begin
    int cycles;

    build_march(0, 256);
    build_march(1, 256);
    build_march(2, 512);
    for (int macro = 0; macro < 3; macro++) begin
      previous_en[macro] = 1'b0;
      previous_access[macro] = 1'b0;
      pending_read[macro] = 1'b0;
    end
    clear_counts();

    // AFTER RESET
    reset_for(4);

    // FUNCTIONAL ACCESS OUTSIDE BIST
    @(negedge clk);
    func_men = 1'b1;
    func_wen = 1'b1;
    func_ren = 1'b0;
    func_addr = 8'd9;
    func_din = 32'hCAFEF00D;
    @(negedge clk);
    func_wen = 1'b0;
    func_ren = 1'b1;
    @(negedge clk);
    expect_equal("functional read", dout32, 32'hCAFEF00D);
    func_addr = 8'd3;
    if (functional_accesses != 2) begin
      $display("ERROR functional accesses did not reach the macro");
      errors++;
    end
    repeat (20) @(posedge clk);
    #1;
    expect_equal("fail after reset", 32'(fail_out), 32'h7);
    expect_equal("collar fail after reset", 32'(fail_in), 32'h7);
    expect_equal("done after reset", 32'(done), 0);
    expect_equal("busy after reset", 32'(busy), 0);

    // FULL RUN
    // A second edge during the run must be ignored.
    fork
      run_full(cycles);
      begin
        repeat (1000) @(negedge clk);
        start = 1'b0;
        repeat (10) @(negedge clk);
        start = 1'b1;
      end
    join
    $display("run took %0d cycles, accesses %0d %0d %0d", cycles, accesses[0], accesses[1], accesses[2]);
    expect_equal("accesses 256x32", accesses[0], 2560);
    expect_equal("accesses 256x48", accesses[1], 2560);
    expect_equal("accesses 512x64", accesses[2], 5120);
    expect_equal("A_BIST_EN edges 256x32", enable_edges[0], 2);
    expect_equal("A_BIST_EN edges 512x64", enable_edges[2], 2);
    expect_equal("started pulses", started_pulses, 1);
    expect_equal("fail after run", 32'(fail_out), 32'(EXPECTED_FAIL));
    expect_equal("done after run", 32'(done), 1);
    if (cycles > 5200) begin
      $display("ERROR run longer than 5200 cycles");
      errors++;
    end

    // START LEFT SET OVER A RESET
    clear_counts();
    reset_for(32);
    repeat (200) @(posedge clk);
    #1;
    expect_equal("busy with start left set", 32'(busy), 0);
    expect_equal("started pulses with start left set", started_pulses, 0);
    expect_equal("done after reset with start set", 32'(done), 0);
    expect_equal("fail after reset with start set", 32'(fail_out), 32'h7);

    // RESET IN MID-RUN
    // The order check is off here because the run is cut.
    check_order = 1'b0;
    @(negedge clk);
    start = 1'b0;
    repeat (3) @(negedge clk);
    start = 1'b1;
    repeat (2222) @(posedge clk);
    reset_for(32);
    repeat (10) @(posedge clk);
    #1;
    expect_equal("done after mid-run reset", 32'(done), 0);
    expect_equal("fail after mid-run reset", 32'(fail_out), 32'h7);
    expect_equal("collar fail after mid-run reset", 32'(fail_in), 32'h7);
    expect_equal("busy after mid-run reset", 32'(busy), 0);
    expect_equal("A_BIST_EN after mid-run reset", 32'(pin_en[2]), 0);

    // SECOND FULL RUN
    check_order = 1'b1;
    clear_counts();
    @(negedge clk);
    start = 1'b0;
    repeat (2) @(negedge clk);
    run_full(cycles);
    expect_equal("accesses 512x64 second run", accesses[2], 5120);
    expect_equal("fail after second run", 32'(fail_out), 32'(EXPECTED_FAIL));

    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("PASS bsm_bist_tb");
    end else begin
      $display("FAIL bsm_bist_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
