// ============================================================================
// psync_pairs.sv : pilot pair store with five banks
// ============================================================================

`default_nettype none

module psync_pairs (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        scan_en,
  input  wire logic [13:0] cfg_timeout,

  input  wire logic        fill_start,
  input  wire logic        fill_done,
  input  wire logic        fill_abort,
  input  wire logic [14:0] fill_kmax,
  input  wire logic [3:0]  fill_tag,
  input  wire logic        wr_valid,
  input  wire logic [2:0]  wr_bank,
  input  wire logic [9:0]  wr_address,
  input  wire logic [63:0] wr_data,

  output logic             store_empty,
  output logic             store_ready,
  output logic      [14:0] store_kmax,
  output logic      [3:0]  store_tag,

  input  wire logic [4:0]  rd_enable,
  input  wire logic [9:0]  rd_address0,
  input  wire logic [9:0]  rd_address1,
  input  wire logic [9:0]  rd_address2,
  input  wire logic [9:0]  rd_address3,
  input  wire logic [9:0]  rd_address4,
  output logic      [63:0] rd_data0,
  output logic      [63:0] rd_data1,
  output logic      [63:0] rd_data2,
  output logic      [63:0] rd_data3,
  output logic      [63:0] rd_data4,
  input  wire logic        store_release,
  output logic             ev_timeout
);

  // ==========================================================================
  // Store state
  // ==========================================================================

  // RELEASING is READY after a timeout: requests are refused, but the banks
  // stay with the interpolator until its last issued read has passed them.
  typedef enum logic [1:0] {
    EMPTY     = 2'd0,
    FILLING   = 2'd1,
    READY     = 2'd2,
    RELEASING = 2'd3
  } store_state_t;

  store_state_t state;
  store_state_t state_next;
  logic         fill_owner;
  logic         done_delay;
  logic         armed;
  logic         armed_next;
  logic         timeout_now;
  logic [9:0]   prescale;
  logic [13:0]  blocks;
  logic         limit_hit;

  // Timeout: store_ready falls one cycle ahead of the state, so that the
  // interpolator's registered req_ready is already low when READY ends
  assign limit_hit  = (cfg_timeout != 14'd0) && (blocks >= cfg_timeout);
  assign armed_next = (state == READY) && !store_release && !armed && limit_hit;

  always_comb begin
    state_next  = state;
    timeout_now = 1'b0;
    case (state)
      EMPTY: begin
        if (fill_start) begin
          state_next = FILLING;
        end
      end
      FILLING: begin
        if (fill_abort) begin
          state_next = EMPTY;
        end else if (done_delay) begin
          state_next = READY;
        end
      end
      READY: begin
        if (store_release) begin
          state_next = EMPTY;
        end else if (armed) begin
          state_next  = RELEASING;
          timeout_now = 1'b1;
        end
      end
      default: begin
        if (store_release) begin
          state_next = EMPTY;
        end
      end
    endcase
  end

  // The last write leaves the write registers one cycle after fill_done, so
  // READY waits one more cycle before the banks change hands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= EMPTY;
      fill_owner  <= 1'b1;
      done_delay  <= 1'b0;
      armed       <= 1'b0;
      store_empty <= 1'b0;
      store_ready <= 1'b0;
      ev_timeout  <= 1'b0;
    end else begin
      state       <= state_next;
      fill_owner  <= (state_next == EMPTY) || (state_next == FILLING);
      done_delay  <= fill_done && (state == FILLING);
      armed       <= armed_next;
      store_empty <= (state_next == EMPTY);
      store_ready <= (state_next == READY) && !armed_next;
      ev_timeout  <= timeout_now;
    end
  end

  // Time spent in READY, in blocks of 1024 cycles. The count is read only
  // in READY, so it is cleared on the way in and left standing on the way
  // out, which keeps its clock stopped outside READY.
  logic timer_clk;

  psync_clock_gate u_timer_gate (
    .clk         (clk),
    .enable      ((state == READY) | done_delay),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 10'd0;
      blocks   <= 14'd0;
    end else if (state != READY) begin
      prescale <= 10'd0;
      blocks   <= 14'd0;
    end else begin
      prescale <= prescale + 10'd1;
      if ((prescale == 10'd1023) && (blocks != 14'h3FFF)) begin
        blocks <= blocks + 14'd1;
      end
    end
  end

  // Symbol size and tag
  logic symbol_clk;

  psync_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      ((state == EMPTY) & fill_start),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_kmax <= 15'd0;
      store_tag  <= 4'd0;
    end else begin
      store_kmax <= fill_kmax;
      store_tag  <= fill_tag;
    end
  end

  // ==========================================================================
  // Write registers
  // ==========================================================================

  logic [4:0]  write_enable;
  logic [9:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 5'd0;
    end else begin
      write_enable[0] <= wr_valid && (wr_bank == 3'd0);
      write_enable[1] <= wr_valid && (wr_bank == 3'd1);
      write_enable[2] <= wr_valid && (wr_bank == 3'd2);
      write_enable[3] <= wr_valid && (wr_bank == 3'd3);
      write_enable[4] <= wr_valid && (wr_bank == 3'd4);
    end
  end

  // The front end moves its write word and address only on an edge that
  // sets wr_valid, so these copies load with wr_valid and keep the bank
  // inputs still between writes.
  logic write_clk;

  psync_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= wr_address;
    write_data    <= wr_data;
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  // The owner flag changes only when the store changes hands, so the select
  // of these multiplexers is static while either side uses the banks.
  logic [4:0]  bank_enable;
  logic [9:0]  bank_address [5];
  logic [63:0] bank_read_data [5];

  assign bank_enable     = fill_owner ? write_enable : rd_enable;
  assign bank_address[0] = fill_owner ? write_address : rd_address0;
  assign bank_address[1] = fill_owner ? write_address : rd_address1;
  assign bank_address[2] = fill_owner ? write_address : rd_address2;
  assign bank_address[3] = fill_owner ? write_address : rd_address3;
  assign bank_address[4] = fill_owner ? write_address : rd_address4;

  psync_sram_1024x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (fill_owner),
    .address    (bank_address[0]),
    .write_data (write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[0])
  );

  psync_sram_1024x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (fill_owner),
    .address    (bank_address[1]),
    .write_data (write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[1])
  );

  psync_sram_1024x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (fill_owner),
    .address    (bank_address[2]),
    .write_data (write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[2])
  );

  psync_sram_1024x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (fill_owner),
    .address    (bank_address[3]),
    .write_data (write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[3])
  );

  psync_sram_1024x64 u_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (fill_owner),
    .address    (bank_address[4]),
    .write_data (write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[4])
  );

  // ==========================================================================
  // Read registers at the macro pins
  // ==========================================================================

  // A bank's read data changes only after a read of that bank, so each read
  // register loads in the cycle after one and holds otherwise.
  logic [4:0] bank_read;
  logic       rd_data0_clk;
  logic       rd_data1_clk;
  logic       rd_data2_clk;
  logic       rd_data3_clk;
  logic       rd_data4_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= 5'd0;
    end else begin
      bank_read <= bank_enable & {5{~fill_owner}};
    end
  end

  psync_clock_gate u_rd_data0_gate (
    .clk         (clk),
    .enable      (bank_read[0]),
    .test_enable (scan_en),
    .gated_clk   (rd_data0_clk)
  );

  psync_clock_gate u_rd_data1_gate (
    .clk         (clk),
    .enable      (bank_read[1]),
    .test_enable (scan_en),
    .gated_clk   (rd_data1_clk)
  );

  psync_clock_gate u_rd_data2_gate (
    .clk         (clk),
    .enable      (bank_read[2]),
    .test_enable (scan_en),
    .gated_clk   (rd_data2_clk)
  );

  psync_clock_gate u_rd_data3_gate (
    .clk         (clk),
    .enable      (bank_read[3]),
    .test_enable (scan_en),
    .gated_clk   (rd_data3_clk)
  );

  psync_clock_gate u_rd_data4_gate (
    .clk         (clk),
    .enable      (bank_read[4]),
    .test_enable (scan_en),
    .gated_clk   (rd_data4_clk)
  );

  always_ff @(posedge rd_data0_clk) begin
    rd_data0 <= bank_read_data[0];
  end

  always_ff @(posedge rd_data1_clk) begin
    rd_data1 <= bank_read_data[1];
  end

  always_ff @(posedge rd_data2_clk) begin
    rd_data2 <= bank_read_data[2];
  end

  always_ff @(posedge rd_data3_clk) begin
    rd_data3 <= bank_read_data[3];
  end

  always_ff @(posedge rd_data4_clk) begin
    rd_data4 <= bank_read_data[4];
  end

endmodule

`default_nettype wire
