// Rotator: picks the TAPS line-buffer slots of a kernel out of the TAPS + 1
// that are read, in tap order, and zeroes the taps that lie outside the
// output tile. Tap j reads slot (rd_slot + 1 + rd_sel + j) mod SLOTS. We form
// the first slot as soon as the select arrives and carry it to the cycle in
// which the slot data is captured.
module coreg_rotator
  import coreg_pkg::*;
(
  input  logic                     clk,
  input  logic [$clog2(SLOTS)-1:0] rd_slot,
  input  logic                     rd_sel,
  input  logic [TAPS-1:0]          rd_tap_valid,
  input  complex_t [SLOTS-1:0]     slot_data,
  output complex_t [TAPS-1:0]      taps
);


  // Write slot, registered for cycle 1
  logic [SLOT_BITS-1:0] write_slot;

  always_ff @(posedge clk) begin
    write_slot <= rd_slot;
  end

  // Slot of tap 0 in cycle 1
  logic [SLOT_BITS:0]   first_sum;
  logic [SLOT_BITS-1:0] first;

  assign first_sum = {1'b0, write_slot} + (SLOT_BITS + 1)'(rd_sel) + 1'b1;
  assign first = (first_sum >= (SLOT_BITS + 1)'(SLOTS))
               ? SLOT_BITS'(first_sum - (SLOT_BITS + 1)'(SLOTS))
               : first_sum[SLOT_BITS-1:0];

  // Delayed to cycle 4
  logic [SLOT_BITS-1:0] first_delay [2:4];
  logic [TAPS-1:0]      tap_valid_delay [2:4];

  always_ff @(posedge clk) begin
    first_delay[2] <= first;
    first_delay[3] <= first_delay[2];
    first_delay[4] <= first_delay[3];
    tap_valid_delay[2] <= rd_tap_valid;
    tap_valid_delay[3] <= tap_valid_delay[2];
    tap_valid_delay[4] <= tap_valid_delay[3];
  end

  // Tap select in cycle 4
  complex_t [TAPS-1:0] selected;

  always_comb begin
    selected = '0;
    for (int j = 0; j < TAPS; j++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (tap_valid_delay[4][j] && first_delay[4] == SLOT_BITS'((s - j + SLOTS) % SLOTS)) begin
          selected[j] = slot_data[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    taps <= selected;
  end

endmodule
