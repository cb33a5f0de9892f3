// Checkers that the netlist benches bind into the clock gate and SRAM cells.
`timescale 1ns / 1ps

package netlist_probe_pkg;

  bit shift_active = 1'b0;     // the scan bench is shifting
  bit access_check = 1'b0;     // the access rule is watched
  bit all_known = 1'b0;        // every watched macro pin must be known
  int clock_gates = 0;
  int clock_gate_errors = 0;
  int macros = 0;
  int access_errors = 0;
  int unknown_errors = 0;
  int enable_rises [string];
  int enable_falls [string];
  int bist_accesses [string];
  int functional_accesses [string];
  int unknown_access_cycles [string];
  int nearest_access [string];   // cycles between an A_BIST_EN change and the closest A_MEN
  int depth [string];

endpackage

module clock_gate_probe (
  input logic clk,
  input logic test_enable
);

  import netlist_probe_pkg::*;

  initial begin
    clock_gates++;
  end

  always @(posedge clk) begin
    if (shift_active && test_enable !== 1'b1) begin
      clock_gate_errors++;
      if (clock_gate_errors <= 10) begin
        $error("%m: clock gate test enable %b during shift", test_enable);
      end
    end
  end

endmodule

// The macro takes no access in the cycle before or after a change of A_BIST_EN.
// Each pin is sampled at the macro's own clock edge, and a change is seen at the
// first edge with the new value.
module macro_access_probe #(
  parameter int DEPTH = 256
) (
  input logic clk,
  input logic bist_en,
  input logic men,
  input logic bist_men
);

  import netlist_probe_pkg::*;

  logic  enable_q = 1'bx;
  logic  access_q = 1'bx;
  logic  access;
  string name;
  int    cycle = 0;
  int    change_cycle = -(1 << 30);
  int    access_cycle = -(1 << 30);

  initial begin
    name = $sformatf("%m");
    macros++;
    depth[name] = DEPTH;
    enable_rises[name] = 0;
    enable_falls[name] = 0;
    bist_accesses[name] = 0;
    functional_accesses[name] = 0;
    unknown_access_cycles[name] = 0;
    nearest_access[name] = 1 << 30;
  end

  assign access = men | bist_men;

  // An unknown A_MEN or A_BIST_MEN counts as an access. Away from an A_BIST_EN
  // change it is an error only where all_known is set (the reset bench), since
  // unknown memory data can reach a macro's enables in a four-state run.
  always @(posedge clk) begin
    if (access_check) begin
      if ($isunknown(bist_en) || (all_known && $isunknown(access))) begin
        unknown_errors++;
        if (unknown_errors <= 10) begin
          $error("%m: unknown pin A_BIST_EN %b A_MEN %b A_BIST_MEN %b", bist_en, men, bist_men);
        end
      end else if (!$isunknown(enable_q) && bist_en != enable_q) begin
        change_cycle = cycle;
        if (cycle - access_cycle < nearest_access[name]) begin
          nearest_access[name] = cycle - access_cycle;
        end
        if (bist_en) begin
          enable_rises[name]++;
        end else begin
          enable_falls[name]++;
        end
        if (access !== 1'b0 || access_q !== 1'b0) begin
          access_errors++;
          if (access_errors <= 10) begin
            $error("%m: A_BIST_EN %b -> %b with access %b before and %b after", enable_q, bist_en, access_q,
                   access);
          end
        end
      end
      if (bist_en === 1'b1 && bist_men === 1'b1) begin
        bist_accesses[name]++;
      end
      if (bist_en === 1'b0 && men === 1'b1) begin
        functional_accesses[name]++;
      end
      if ($isunknown(access)) begin
        unknown_access_cycles[name]++;
      end
      if (men === 1'b1) begin
        access_cycle = cycle;
        if (cycle - change_cycle < nearest_access[name]) begin
          nearest_access[name] = cycle - change_cycle;
        end
      end
    end
    cycle++;
    enable_q <= bist_en;
    access_q <= access;
  end

endmodule
