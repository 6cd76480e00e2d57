// Waves of the whole bench into the file named by +dump=FILE, bound into the testbench top for the Verilator build
// of scripts/assert_waves.sh. The locked testbench is not changed, and no run of sign-off reads this file.
`timescale 1ns/1ps
module wave_dump;
  string file;
  initial begin
    if ($value$plusargs("dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, saone_vpu_tb);
    end
  end
endmodule

bind saone_vpu_tb wave_dump u_wave_dump ();
