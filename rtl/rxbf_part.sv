// ==========================================================================
// rxbf_part.sv : four-channel beamformer partition
// ==========================================================================

module rxbf_part #(
  parameter int TAPS = 4
) (
  input  logic [191:0] smp_w_data,
  input  logic [3:0]   smp_w_valid,
  output logic [143:0] smp_e_data,
  output logic [2:0]   smp_e_valid,
  input  logic [127:0] tx_w,
  output logic [127:0] tx_e,
  input  logic [23:0]  sum_w,
  input  logic [4:0]   cnt_w,
  output logic [23:0]  sum_e,
  output logic [4:0]   cnt_e,
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   pos,
  input  logic [7:0]   foc_bits,
  input  logic [63:0]  coarse,
  input  logic [31:0]  apod,
  output logic [1:0]   delay_sat,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ------------------------------------------------------------------------
  // Feedthroughs and transmit register
  // ------------------------------------------------------------------------

  // Each group of 48 sample bits travels with a valid of its own, so the
  // valid of the group that a partition takes has crossed the same
  // instances, through the same feedthrough positions, as its samples.
  assign smp_e_data  = smp_w_data[191:48];
  assign smp_e_valid = smp_w_valid[3:1];

  always_ff @(posedge clk) begin
    tx_e <= tx_w;
  end

  // Driven low until the flow stitches the chains
  assign scan_out = 4'h0;

  // ------------------------------------------------------------------------
  // Sample register and line framing
  // ------------------------------------------------------------------------

  logic [47:0] samples;
  logic        sample_valid;
  logic [5:1]  valid_pipe;
  logic [5:1]  start_pipe;
  logic        line_start;
  logic [8:0]  sample_index;
  logic        step_due;
  logic [7:0]  grow;
  logic [7:0]  write_ptr;

  assign sample_valid = smp_w_valid[0];

  always_ff @(posedge clk) begin
    samples <= smp_w_data[47:0];
  end

  // A sample continues the line only when the previous one came two cycles before.
  assign line_start = sample_valid & ~(valid_pipe[2] & ~valid_pipe[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], sample_valid};
      start_pipe <= {start_pipe[4:1], line_start};
    end
  end

  // The upper bits of the index stop at their largest value, which is past
  // every delay, while the two lower bits keep counting the focal steps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (line_start) begin
      sample_index <= '0;
    end else if (sample_valid) begin
      sample_index[1:0] <= sample_index[1:0] + 2'd1;
      if (sample_index[1:0] == 2'd3 && sample_index[8:2] != 7'h7f) begin
        sample_index[8:2] <= sample_index[8:2] + 7'd1;
      end
    end
  end

  // Focusing bits of step m - 1 act on sample n = 4m
  assign step_due = sample_valid & ~line_start & (sample_index[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grow <= '0;
    end else begin
      grow <= step_due ? foc_bits : 8'h00;
    end
  end

  // Ring write address, kept across line starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (valid_pipe[1]) begin
      write_ptr <= write_ptr + 8'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------

  // The active configuration comes from the strip, up to about 0.5 mm away,
  // so it is registered at the south pins before the channels use it. It
  // changes only at a commit with the pipeline empty, which leaves time for
  // this extra cycle.
  logic [63:0] coarse_q;
  logic [31:0] apod_q;

  always_ff @(posedge clk) begin
    coarse_q <= coarse;
    apod_q   <= apod;
  end

  // ------------------------------------------------------------------------
  // Channels
  // ------------------------------------------------------------------------

  logic [3:0][19:0] weighted;
  logic [3:0]       positive;
  logic [3:0][1:0]  saturated;

  part_channel #(
    .TAPS (TAPS)
  ) u_ch0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .sample       (samples[11:0]),
    .write_ptr    (write_ptr),
    .sample_index (sample_index),
    .write_valid  (valid_pipe[1]),
    .write_start  (start_pipe[1]),
    .grow         ({grow[4], grow[0]}),
    .read_valid   (valid_pipe[3:2]),
    .window_valid (valid_pipe[5:4]),
    .window_start (start_pipe[5:4]),
    .coarse       ({coarse_q[39:32], coarse_q[7:0]}),
    .apod         (apod_q[7:0]),
    .weighted     (weighted[0]),
    .positive     (positive[0]),
    .saturated    (saturated[0])
  );

  part_channel #(
    .TAPS (TAPS)
  ) u_ch1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .sample       (samples[23:12]),
    .write_ptr    (write_ptr),
    .sample_index (sample_index),
    .write_valid  (valid_pipe[1]),
    .write_start  (start_pipe[1]),
    .grow         ({grow[5], grow[1]}),
    .read_valid   (valid_pipe[3:2]),
    .window_valid (valid_pipe[5:4]),
    .window_start (start_pipe[5:4]),
    .coarse       ({coarse_q[47:40], coarse_q[15:8]}),
    .apod         (apod_q[15:8]),
    .weighted     (weighted[1]),
    .positive     (positive[1]),
    .saturated    (saturated[1])
  );

  part_channel #(
    .TAPS (TAPS)
  ) u_ch2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .sample       (samples[35:24]),
    .write_ptr    (write_ptr),
    .sample_index (sample_index),
    .write_valid  (valid_pipe[1]),
    .write_start  (start_pipe[1]),
    .grow         ({grow[6], grow[2]}),
    .read_valid   (valid_pipe[3:2]),
    .window_valid (valid_pipe[5:4]),
    .window_start (start_pipe[5:4]),
    .coarse       ({coarse_q[55:48], coarse_q[23:16]}),
    .apod         (apod_q[23:16]),
    .weighted     (weighted[2]),
    .positive     (positive[2]),
    .saturated    (saturated[2])
  );

  part_channel #(
    .TAPS (TAPS)
  ) u_ch3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .sample       (samples[47:36]),
    .write_ptr    (write_ptr),
    .sample_index (sample_index),
    .write_valid  (valid_pipe[1]),
    .write_start  (start_pipe[1]),
    .grow         ({grow[7], grow[3]}),
    .read_valid   (valid_pipe[3:2]),
    .window_valid (valid_pipe[5:4]),
    .window_start (start_pipe[5:4]),
    .coarse       ({coarse_q[63:56], coarse_q[31:24]}),
    .apod         (apod_q[31:24]),
    .weighted     (weighted[3]),
    .positive     (positive[3]),
    .saturated    (saturated[3])
  );

  // ------------------------------------------------------------------------
  // Sums and delay status
  // ------------------------------------------------------------------------

  part_sum u_sum (
    .clk      (clk),
    .pos      (pos),
    .weighted (weighted),
    .positive (positive),
    .sum_w    (sum_w),
    .cnt_w    (cnt_w),
    .sum_e    (sum_e),
    .cnt_e    (cnt_e)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_sat <= '0;
    end else begin
      delay_sat <= saturated[0] | saturated[1] | saturated[2] | saturated[3];
    end
  end

  // ------------------------------------------------------------------------
  // Focusing bit stability
  // ------------------------------------------------------------------------

  logic [7:0] foc_last;
  logic [2:1] due_pipe;

  always_ff @(posedge clk) begin
    foc_last <= foc_bits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_pipe <= '0;
    end else begin
      due_pipe <= {due_pipe[1], step_due};
    end
  end

  // The bits must hold in the two cycles before and after each sampling edge.
  // The check waits for reset, because from a random start the step state is
  // unknown until the first edge in reset.
  always @(posedge clk) begin
    if (rst_n && (step_due || due_pipe[1] || due_pipe[2])) begin
      assert (foc_bits == foc_last)
        else $error("rxbf_part: foc_bits changed next to a sampling edge");
    end
  end

endmodule
