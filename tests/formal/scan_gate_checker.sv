// Checks that the partition's read and handshake outputs are low during scan shift.
module scan_gate_checker (
  input logic scan_en,
  input logic seed_read,
  input logic map1_read,
  input logic map2_read,
  input logic hist_valid,
  input logic event_done
);

  // OUTPUTS IN SHIFT
  // No reset is assumed, so the proof holds from any state and any clock gate setting.
  always_comb begin
    if (scan_en) begin
      seed_read_low: assert (!seed_read);
      map1_read_low: assert (!map1_read);
      map2_read_low: assert (!map2_read);
      hist_valid_low: assert (!hist_valid);
      event_done_low: assert (!event_done);
    end
  end

endmodule

bind vsf_quadrant scan_gate_checker u_scan_gate_checker (.*);
