// Downlink strobe acceptance, sample count, epochs, fill and the status word.
module sample_control #(
  parameter int M = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cfg_load,
  input  logic        cfg_ready,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_delay,
  input  logic [23:0] cfg_nco2_step,
  input  logic [23:0] cfg_nco3_step,
  input  logic        strobe,            // dl_valid port register
  output logic        accept,
  output logic        estimate_due,      // the next sample has a queued estimate
  output logic        estimate_enable,
  output logic [3:0]  sample_tag,
  output logic        work_start,
  output logic [3:0]  work_tag,
  output logic        work_filled,
  output logic        restart,
  input  logic        capture_busy,
  input  logic        solver_busy,
  input  logic        low_diagonal,
  input  logic        swap_done,
  input  logic        block_done,
  output logic [31:0] status_word
);

  logic        copy_clk;

  logic        loaded;
  logic [7:0]  delay_copy;
  logic [23:0] nco2_step_copy;
  logic [23:0] nco3_step_copy;
  logic        epoch_change;

  logic [4:0]  gap;
  logic        open;
  logic        dropped;

  logic [8:0]  count;
  logic [3:0]  tag;
  logic [8:0]  fill_end;
  logic        filled;
  logic        work_pending;
  logic        due;

  logic        status_ready;
  logic        status_filled;
  logic        status_busy;
  logic        status_low_diagonal;
  logic [7:0]  swap_count;
  logic [7:0]  block_count;
  logic [7:0]  drop_count;

  // EPOCHS
  // A load that changes the delay or a step starts an epoch. The first load after reset does not,
  // because reset has started one already.
  assign epoch_change = (cfg_delay != delay_copy) | (cfg_nco2_step != nco2_step_copy) | (cfg_nco3_step != nco3_step_copy);

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      restart <= 1'b0;
    end else begin
      restart <= cfg_load & loaded & epoch_change;
      if (cfg_load) begin
        loaded <= 1'b1;
      end
    end
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (cfg_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (reset) begin
      delay_copy <= 8'd5;
      nco2_step_copy <= '0;
      nco3_step_copy <= '0;
    end else if (cfg_load) begin
      delay_copy <= cfg_delay;
      nco2_step_copy <= cfg_nco2_step;
      nco3_step_copy <= cfg_nco3_step;
    end
  end

  // STROBE SPACING
  // gap counts cycles since the last accepted strobe and stops at 18
  always_ff @(posedge clk) begin
    if (reset) begin
      gap <= 5'd18;
      open <= 1'b1;
    end else if (accept) begin
      gap <= 5'd1;
      open <= 1'b0;
    end else if (!open) begin
      gap <= gap + 5'd1;
      open <= gap == 5'd17;
    end
  end

  assign accept = strobe & cfg_ready & open;
  assign dropped = strobe & cfg_ready & ~open;

  // SAMPLE COUNT
  // count is the number n of the next accepted strobe and stops at 511, tag wraps
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      tag <= '0;
    end else if (restart) begin
      count <= 9'(accept);
      tag <= 4'(accept);
    end else if (accept) begin
      count <= count + 9'(count != 9'd511);
      tag <= tag + 4'd1;
    end
  end

  assign sample_tag = tag;

  // FILL
  assign fill_end = 9'(cfg_delay) + 9'(M);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      filled <= 1'b0;
      due <= 1'b0;
    end else begin
      filled <= count >= fill_end;
      due <= count >= 9'd4;
    end
  end

  // A strobe in the restart cycle is sample 0 of the new epoch
  assign estimate_due = due & ~restart;
  assign estimate_enable = cfg_enable & filled & ~restart;

  // WORK FOR SAMPLE N+4
  always_ff @(posedge clk) begin
    if (reset) begin
      work_pending <= 1'b0;
    end else begin
      work_pending <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      work_tag <= (restart ? 4'd0 : tag) + 4'd4;
      work_filled <= (restart ? 10'd4 : 10'(count) + 10'd4) >= 10'(fill_end);
    end
  end

  // The work of a strobe in the load cycle belongs to the old epoch and is dropped
  assign work_start = work_pending & ~restart;

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      status_ready <= 1'b0;
      status_filled <= 1'b0;
      status_busy <= 1'b0;
      status_low_diagonal <= 1'b0;
      swap_count <= '0;
      block_count <= '0;
      drop_count <= '0;
    end else begin
      status_ready <= cfg_ready;
      status_busy <= capture_busy | solver_busy;
      status_low_diagonal <= low_diagonal;
      swap_count <= swap_count + 8'(swap_done);
      block_count <= block_count + 8'(block_done);
      drop_count <= drop_count + 8'(dropped && drop_count != 8'd255);
      if (restart) begin
        status_filled <= 1'b0;
      end else if (accept) begin
        status_filled <= filled;
      end
    end
  end

  assign status_word = {drop_count, block_count, swap_count, 4'd0, status_low_diagonal, status_busy, status_filled, status_ready};

endmodule
