// Two registers built in one generate loop, each with the load-and-hold assertions of the RTL's gated groups, in the
// two forms the RTL could use: by a name that the loop declares (the default) or written out with the loop's index
// (INDEXED). BROKEN loads register 1 from register 0's condition, which both forms must find. make assert-hazard runs
// the four variants in both simulators (scripts/assert_hazard.sh).
`timescale 1ns/1ps
module generate_past_tb;
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [1:0] sel = 2'b00;
  logic [1:0] q;

  for (genvar s = 0; s < 2; s++) begin : g
    logic hit;
    assign hit = sel[s];

    always_ff @(posedge clk) begin
`ifdef BROKEN
      q[s] <= sel[0];
`else
      q[s] <= hit;
`endif
    end

`ifdef INDEXED
    assert property (@(posedge clk) sel[s] |=> q[s]);
    assert property (@(posedge clk) !sel[s] |=> !q[s]);
`else
    assert property (@(posedge clk) hit |=> q[s]);
    assert property (@(posedge clk) !hit |=> !q[s]);
`endif
  end

  // One register loads at a time, then the other.
  initial begin
    repeat (2) @(negedge clk);
    sel = 2'b01;
    @(negedge clk);
    sel = 2'b00;
    @(negedge clk);
    sel = 2'b10;
    @(negedge clk);
    sel = 2'b00;
    repeat (2) @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end
endmodule
