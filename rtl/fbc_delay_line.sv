// ============================================================================
// fbc_delay_line.sv
// Bulk reference delay and tap line
// ============================================================================
module fbc_delay_line
  import fbc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                tick,
  input  logic                                ref_accept,
  input  logic signed [SAMPLE_W-1:0]          ref_i,
  input  logic signed [SAMPLE_W-1:0]          ref_q,

  input  logic                                in_bist,
  input  logic [8:0]                          delay,
  input  logic                                delay_write,

  output logic                                ram_men,
  output logic                                ram_wen,
  output logic                                ram_ren,
  output logic [8:0]                          ram_addr,
  output logic [31:0]                         ram_din,
  input  logic [2*SAMPLE_W-1:0]               ram_dout_q,

  output logic [TAPS-1:0][2*SAMPLE_W-1:0]     tap_data,
  output logic [TAPS-1:0]                     tap_valid,
  output logic                                ref_late
);

  localparam int WORD_W = 2 * SAMPLE_W;

  // Sample counters
  logic [8:0]        rx_count;
  logic [8:0]        ref_count;
  logic signed [9:0] lag;
  logic [9:0]        fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_count  <= '0;
      ref_count <= '0;
    end else begin
      if (tick) begin
        rx_count <= rx_count + 9'd1;
      end
      if (ref_accept) begin
        ref_count <= ref_count + 9'd1;
      end
    end
  end

  // References still owed to the RX samples already ticked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
    end else if (tick && !ref_accept && lag != 10'sd511) begin
      lag <= lag + 10'sd1;
    end else if (ref_accept && !tick && lag != -10'sd512) begin
      lag <= lag - 10'sd1;
    end
  end

  // Samples ticked since the base, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (in_bist || delay_write) begin
      fill <= '0;
    end else if (tick && fill != 10'd1023) begin
      fill <= fill + 10'd1;
    end
  end

  // Read for index n+4-D at the tick
  logic [9:0] threshold;
  logic       below_base;
  logic       written;
  logic       read_valid;
  logic [8:0] read_addr;

  assign threshold  = {1'b0, delay} - 10'd4;
  assign below_base = fill < threshold;
  assign written    = lag < $signed(threshold);
  assign read_valid = !in_bist && !delay_write && !below_base && written;
  assign read_addr  = rx_count + 9'd4 - delay;
  assign ref_late   = tick && !in_bist && !delay_write && !below_base && !written;

  // Reference write, one cycle late when it meets the read
  logic              write_wait;
  logic [8:0]        wait_addr;
  logic [WORD_W-1:0] wait_word;
  logic              write_now;
  logic [8:0]        write_addr;
  logic [WORD_W-1:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wait <= 1'b0;
    end else begin
      write_wait <= ref_accept && tick;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_accept) begin
      wait_addr <= ref_count;
      wait_word <= {ref_q, ref_i};
    end
  end

  assign write_now  = write_wait || (ref_accept && !tick);
  assign write_addr = write_wait ? wait_addr : ref_count;
  assign write_word = write_wait ? wait_word : {ref_q, ref_i};

  assign ram_men  = tick || write_now;
  assign ram_ren  = tick;
  assign ram_wen  = write_now && !tick;
  assign ram_addr = tick ? read_addr : write_addr;
  assign ram_din  = {{(32 - WORD_W){1'b0}}, write_word};

  // Read data landing
  logic              issued_q;
  logic              issued_qq;
  logic              word_valid;
  logic [WORD_W-1:0] word_hold;
  logic [WORD_W-1:0] word_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q   <= 1'b0;
      issued_qq  <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      issued_q  <= tick;
      issued_qq <= issued_q;
      if (tick) begin
        word_valid <= read_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issued_qq) begin
      word_hold <= ram_dout_q;
    end
  end

  assign word_in = issued_qq ? ram_dout_q : word_hold;

  // Tap line clear, applied at the next tick so that no estimate sees half of it
  logic clear_wait;
  logic clear_now;

  assign clear_now = clear_wait || in_bist || delay_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_wait <= 1'b0;
    end else if (tick) begin
      clear_wait <= 1'b0;
    end else if (in_bist || delay_write) begin
      clear_wait <= 1'b1;
    end
  end

  // Tap line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_data  <= '0;
      tap_valid <= '0;
    end else if (tick) begin
      if (clear_now) begin
        tap_data  <= '0;
        tap_valid <= '0;
      end else begin
        tap_data[0]  <= word_valid ? word_in : '0;
        tap_valid[0] <= word_valid;
        for (int i = 1; i < TAPS; i++) begin
          tap_data[i]  <= tap_data[i-1];
          tap_valid[i] <= tap_valid[i-1];
        end
      end
    end
  end

  // Writes never meet a read once they have waited
  wait_never_meets_read : assert property (
    @(posedge clk) disable iff (!rst_n) write_wait |-> !tick
  );

endmodule
