// Splat lane for one bank pair

module tdi_splat_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  input  logic [8:0]  read_weight,
  input  logic [11:0] pixel,
  input  logic [13:0] pixel3,
  input  logic        maint_mode,
  input  logic [7:0]  maint_addr,
  input  logic        maint_read,
  input  logic        maint_write,
  input  logic        maint_capture,
  output logic [31:0] sum_data,
  output logic [15:0] weight_data,
  output logic        overflow,
  output logic        busy
);

  logic        port_a_enable;
  logic [7:0]  port_a_addr;
  logic [31:0] sum_port_data;
  logic [15:0] weight_port_data;

  logic        read1_q;
  logic [7:0]  read1_addr_q;
  logic [8:0]  weight1_q;
  logic [13:0] pixel_times [4];
  logic [15:0] product_low_q;
  logic [15:0] product_high_q;
  logic        read1_clk;

  logic        write_d;
  logic [7:0]  write_addr_d;
  logic        write2_q;
  logic [7:0]  write2_addr_q;
  logic        write2_clk;
  logic        select_load;
  logic        select_clk;
  logic [5:0]  accumulate_q;
  logic [19:0] sum_addend_q;
  logic [8:0]  weight_addend_q;
  logic        addend_clk;
  logic        newer_match;
  logic        older_match;
  logic [5:0]  take_newer_q;
  logic [5:0]  take_older_q;
  logic [5:0]  take_read_q;
  logic        capture_load;
  logic        capture_clk;
  logic [31:0] sum_read_q;
  logic [15:0] weight_read_q;

  logic [31:0] sum_base;
  logic [19:0] sum_addend;
  logic [20:0] sum_low;
  logic [11:0] sum_high_next;
  logic [31:0] sum_next;
  logic [15:0] weight_base;
  logic [8:0]  weight_addend;
  logic [9:0]  weight_low;
  logic [6:0]  weight_high_next;
  logic [15:0] weight_next;
  logic        weight_carry;

  logic        write3_q;
  logic [7:0]  write3_addr_q;
  logic [31:0] sum_newer_q;
  logic [15:0] weight_newer_q;
  logic        newer_clk;
  logic [31:0] sum_older_q;
  logic [15:0] weight_older_q;
  logic        older_clk;
  logic        overflow_q;

  // Select port A source
  assign port_a_enable = maint_mode ? maint_read : read_enable;
  assign port_a_addr = maint_mode ? maint_addr : read_addr;

  // Bank macros
  tdi_sram_sum u_sum (
    .clk          (clk),
    .read_enable  (port_a_enable),
    .read_addr    (port_a_addr),
    .read_data    (sum_port_data),
    .write_enable (write2_q),
    .write_addr   (write2_addr_q),
    .write_data   (sum_next)
  );

  tdi_sram_weight u_weight (
    .clk          (clk),
    .read_enable  (port_a_enable),
    .read_addr    (port_a_addr),
    .read_data    (weight_port_data),
    .write_enable (write2_q),
    .write_addr   (write2_addr_q),
    .write_data   (weight_next)
  );

  // Read in flight
  tdi_clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read1_clk)
  );

  // Start the products while the read is under way, from radix-4 digits of the weight that
  // select 0, 1, 2 or 3 times the pixel. A weight is at most 256, so bit 8 is set only when
  // bits 7 to 0 are clear, and both halves fit in 16 bits.
  assign pixel_times[0] = 14'd0;
  assign pixel_times[1] = {2'd0, pixel};
  assign pixel_times[2] = {1'b0, pixel, 1'b0};
  assign pixel_times[3] = pixel3;

  always_ff @(posedge read1_clk) begin
    read1_addr_q <= read_addr;
    weight1_q <= read_weight;
    product_low_q <= {2'd0, pixel_times[read_weight[1:0]]} + {pixel_times[read_weight[3:2]], 2'd0};
    product_high_q <= ({2'd0, pixel_times[read_weight[5:4]]} | {pixel & {12{read_weight[8]}}, 4'd0}) + {pixel_times[read_weight[7:6]], 2'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_q <= 1'b0;
    end else begin
      read1_q <= read_enable;
    end
  end

  // Write port, shared with the drain and clear pass
  assign write_d = maint_mode ? maint_write : read1_q;
  assign write_addr_d = maint_mode ? maint_addr : read1_addr_q;

  tdi_clock_gate u_write2_gate (
    .clk         (clk),
    .enable      (write_d),
    .test_enable (test_enable),
    .gated_clk   (write2_clk)
  );

  always_ff @(posedge write2_clk) begin
    write2_addr_q <= write_addr_d;
  end

  // Finish the products in the read-data cycle
  tdi_clock_gate u_addend_gate (
    .clk         (clk),
    .enable      (read1_q),
    .test_enable (test_enable),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    sum_addend_q <= {4'd0, product_low_q} + {product_high_q, 4'd0};
    weight_addend_q <= weight1_q;
  end

  // Compare against the last two writes one cycle ahead
  assign newer_match = write2_q && (read1_addr_q == write2_addr_q);
  assign older_match = write3_q && (read1_addr_q == write3_addr_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write2_q <= 1'b0;
    end else begin
      write2_q <= write_d;
    end
  end

  // Keep a copy of every select for each byte of the sums (groups 0 to 3) and of the
  // weights (groups 4 and 5), so that no select drives more than eight loads. The keep
  // attribute stops synthesis from merging the copies.
  // The selects are clocked only to set them for an accumulate and to clear them after it,
  // because between pixels they are already clear.
  assign select_load = read1_q || accumulate_q[0];

  tdi_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  for (genvar group = 0; group < 6; group++) begin : g_select
    (* keep *)
    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulate_q[group] <= 1'b0;
        take_newer_q[group] <= 1'b0;
        take_older_q[group] <= 1'b0;
        take_read_q[group] <= 1'b0;
      end else begin
        accumulate_q[group] <= read1_q;
        take_newer_q[group] <= read1_q && newer_match;
        take_older_q[group] <= read1_q && !newer_match && older_match;
        take_read_q[group] <= read1_q && !newer_match && !older_match;
      end
    end
  end

  // Read data straight from the macros
  assign capture_load = read1_q || maint_capture;

  tdi_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sum_read_q <= sum_port_data;
    weight_read_q <= weight_port_data;
  end

  // Select the newest matching write or the read data, then add into port B.
  // No select is active on a drain or clear write, so zeros are written.
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      sum_base[index] = (take_read_q[index / 8] && sum_read_q[index])
                     || (take_newer_q[index / 8] && sum_newer_q[index])
                     || (take_older_q[index / 8] && sum_older_q[index]);
    end
    for (int index = 0; index < 16; index++) begin
      weight_base[index] = (take_read_q[4 + index / 8] && weight_read_q[index])
                        || (take_newer_q[4 + index / 8] && weight_newer_q[index])
                        || (take_older_q[4 + index / 8] && weight_older_q[index]);
    end
    for (int index = 0; index < 20; index++) begin
      sum_addend[index] = accumulate_q[index / 8] && sum_addend_q[index];
    end
    for (int index = 0; index < 9; index++) begin
      weight_addend[index] = accumulate_q[4 + index / 8] && weight_addend_q[index];
    end
  end

  // Add the addend to the low bits, and pick the upper bits or their increment by the carry
  assign sum_low = {1'b0, sum_base[19:0]} + {1'b0, sum_addend};
  assign sum_high_next = sum_low[20] ? sum_base[31:20] + 12'd1 : sum_base[31:20];
  assign sum_next = {sum_high_next, sum_low[19:0]};

  assign weight_low = {1'b0, weight_base[8:0]} + {1'b0, weight_addend};
  assign weight_high_next = weight_low[9] ? weight_base[15:9] + 7'd1 : weight_base[15:9];
  assign weight_next = {weight_high_next, weight_low[8:0]};
  assign weight_carry = weight_low[9] && (&weight_base[15:9]);

  // Keep the last two writes for forwarding
  tdi_clock_gate u_newer_gate (
    .clk         (clk),
    .enable      (write2_q),
    .test_enable (test_enable),
    .gated_clk   (newer_clk)
  );

  always_ff @(posedge newer_clk) begin
    write3_addr_q <= write2_addr_q;
    sum_newer_q <= sum_next;
    weight_newer_q <= weight_next;
  end

  tdi_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (write3_q),
    .test_enable (test_enable),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    sum_older_q <= sum_newer_q;
    weight_older_q <= weight_newer_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write3_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      write3_q <= write2_q;
      overflow_q <= accumulate_q[5] && weight_carry;
    end
  end

  assign sum_data = sum_read_q;
  assign weight_data = weight_read_q;
  assign overflow = overflow_q;
  assign busy = read1_q || write2_q || overflow_q;

endmodule
