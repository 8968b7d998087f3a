// Correlator segment

module whb_correlator_segment #(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tap_clk,
  input  logic              test_scan_en,
  input  logic              ref_we,
  input  logic [4:0]        ref_addr,
  input  logic [31:0]       ref_wdata,
  input  logic [31:0]       read_in,
  output logic [31:0]       read_out,
  input  logic [2:0]        in_i,
  input  logic [2:0]        in_q,
  input  logic [4:0]        count_tap,
  output logic [2:0]        out_i,
  output logic [2:0]        out_q,
  output logic signed [7:0] sum_s,
  output logic signed [7:0] sum_t
);

  localparam int TAPS = 27;
  localparam int FIRST = 2 * TAPS * INDEX;

  logic [2*TAPS-1:0] reference;

  // Reference parts of this segment, bit b at bit FIRST + b of REF. Each
  // REF word that the segment holds bits of has its own clock gate. The
  // gate also opens in reset, so that the parts take their reset value
  // even in a simulator that sees no falling edge on rst_n.
  localparam int LAST = FIRST + 2 * TAPS - 1;

  for (genvar w = FIRST / 32; w <= LAST / 32; w++) begin : g_word
    localparam int LOW = 32 * w > FIRST ? 32 * w : FIRST;
    localparam int HIGH = 32 * w + 31 < LAST ? 32 * w + 31 : LAST;

    logic              word_clk;
    logic [HIGH-LOW:0] stored;

    whb_clock_gate u_gate (
      .clk         (clk),
      .enable      ((ref_we && ref_addr == 5'(w)) || !rst_n),
      .test_enable (test_scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= ref_wdata[LOW % 32 +: HIGH - LOW + 1];
      end
    end

    assign reference[HIGH-FIRST:LOW-FIRST] = stored;
  end

  // Count the negative parts of one tap per cycle after a write. Taps 27
  // to 31 add zeros.
  logic [31:0] even_parts;
  logic [31:0] odd_parts;
  logic [4:0]  negative_i;
  logic [4:0]  negative_q;

  always_comb begin
    even_parts = '0;
    odd_parts = '0;
    for (int m = 0; m < TAPS; m++) begin
      even_parts[m] = reference[2*m];
      odd_parts[m] = reference[2*m+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative_i <= '0;
      negative_q <= '0;
    end else if (ref_we) begin
      negative_i <= '0;
      negative_q <= '0;
    end else begin
      negative_i <= negative_i + 5'(even_parts[count_tap]);
      negative_q <= negative_q + 5'(odd_parts[count_tap]);
    end
  end

  // Add this segment's bits of the addressed word to the readback
  always_comb begin
    read_out = read_in;
    for (int b = 0; b < 2 * TAPS; b++) begin
      if (ref_addr == 5'((FIRST + b) / 32)) begin
        read_out[(FIRST + b) % 32] = read_in[(FIRST + b) % 32] | reference[b];
      end
    end
  end

  logic [2:0] tap_i [TAPS];
  logic [2:0] tap_q [TAPS];
  logic [2:0] pick_s [TAPS];
  logic [2:0] pick_t [TAPS];
  logic signed [7:0] s_total;
  logic signed [7:0] t_total;

  // Shift toward tap 0, oldest symbol last
  always_ff @(posedge tap_clk) begin
    tap_i[TAPS-1] <= in_i;
    tap_q[TAPS-1] <= in_q;
    for (int m = 0; m < TAPS - 1; m++) begin
      tap_i[m] <= tap_i[m+1];
      tap_q[m] <= tap_q[m+1];
    end
  end

  assign out_i = tap_i[0];
  assign out_q = tap_q[0];

  // Taps whose reference parts agree feed Q to S and I to T, the others
  // I to S and Q to T. S then takes the sign of the I part and T that of
  // the Q part, and z = (S + T) + j(S - T).
  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      if (reference[2*m] == reference[2*m+1]) begin
        pick_s[m] = tap_q[m] ^ {3{reference[2*m]}};
        pick_t[m] = tap_i[m] ^ {3{reference[2*m+1]}};
      end else begin
        pick_s[m] = tap_i[m] ^ {3{reference[2*m]}};
        pick_t[m] = tap_q[m] ^ {3{reference[2*m+1]}};
      end
    end
  end

  // Negating by inversion leaves each negated part one short, so the sums
  // start from the number of negative reference parts.
  always_comb begin
    s_total = 8'(negative_i);
    t_total = 8'(negative_q);
    for (int m = 0; m < TAPS; m++) begin
      s_total = s_total + 8'($signed(pick_s[m]));
      t_total = t_total + 8'($signed(pick_t[m]));
    end
  end

  always_ff @(posedge clk) begin
    sum_s <= s_total;
    sum_t <= t_total;
  end

endmodule
