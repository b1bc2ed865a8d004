// ============================================================================
// fbc_mbist_ctrl.sv
// March C- controller for the thirteen macros
// ============================================================================
module fbc_mbist_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            mbist_mode,
  input  logic            mbist_start,
  output logic            mbist_done,
  output logic            mbist_fail,
  output logic [31:0]     mbist_status,

  // Command bus to every collar
  output logic            bist_en,
  output logic            bist_req,
  output logic            bist_we,
  output logic [8:0]      bist_addr,
  output logic            bist_data,
  output logic            bist_clr,

  // Fail flags
  input  logic [3:0][2:0] part_fail,
  input  logic            sched_fail
);

  // Start may only act once every collar has taken its macros.
  localparam int READY_CYCLES = 8;
  // Cycles from the last access until every compare has reached fail_flags
  localparam int DRAIN_CYCLES = 16;
  localparam int LAST_ELEMENT = 5;

  // Synchronizers
  logic mode_seen;
  logic start_seen;
  logic start_last;
  logic start_edge;

  fbc_sync u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_mode),
    .q     (mode_seen)
  );

  fbc_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_start),
    .q     (start_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last <= 1'b0;
    end else begin
      start_last <= start_seen;
    end
  end

  assign start_edge = start_seen & ~start_last;

  // Fail flags from the partition boundaries
  logic [12:0] fail_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= '0;
    end else begin
      fail_flags <= {sched_fail, part_fail};
    end
  end

  // Mode and start
  logic       ready;
  logic [3:0] ready_count;
  logic       start_pending;
  logic       running;
  logic       begin_test;

  assign ready      = (ready_count == 4'(READY_CYCLES));
  assign begin_test = start_pending & ready & ~running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en       <= 1'b0;
      ready_count   <= '0;
      start_pending <= 1'b0;
    end else begin
      bist_en <= mode_seen;
      if (!bist_en) begin
        ready_count <= '0;
      end else if (!ready) begin
        ready_count <= ready_count + 4'd1;
      end
      if (!bist_en || begin_test) begin
        start_pending <= 1'b0;
      end else if (start_edge) begin
        start_pending <= 1'b1;
      end
    end
  end

  // March C- sequence: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       draining;
  logic [4:0] drain_count;
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_data;
  logic       element_end;

  assign two_ops     = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign op_write    = (element == 3'd0) || second_op;
  assign op_data     = second_op ? element[0] : (element == 3'd2) || (element == 3'd4);
  assign element_end = (two_ops ? second_op : 1'b1) && (address == (descending ? 9'd0 : 9'd511));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      drain_count <= '0;
      element     <= '0;
      address     <= '0;
      second_op   <= 1'b0;
      bist_req    <= 1'b0;
      bist_we     <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
      bist_clr    <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
    end else begin
      bist_req <= 1'b0;
      bist_clr <= 1'b0;

      if (!bist_en) begin
        running  <= 1'b0;
        draining <= 1'b0;
      end else if (begin_test) begin
        running     <= 1'b1;
        draining    <= 1'b0;
        element     <= '0;
        address     <= '0;
        second_op   <= 1'b0;
        bist_clr    <= 1'b1;
        mbist_done  <= 1'b0;
        mbist_fail  <= 1'b0;
      end else if (running && !draining) begin
        bist_req  <= 1'b1;
        bist_we   <= op_write;
        bist_addr <= address;
        bist_data <= op_data;
        if (two_ops && !second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (element_end) begin
            if (element == 3'(LAST_ELEMENT)) begin
              draining    <= 1'b1;
              drain_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end
          end else begin
            address <= descending ? address - 9'd1 : address + 9'd1;
          end
        end
      end else if (draining) begin
        drain_count <= drain_count + 5'd1;
        if (drain_count == 5'(DRAIN_CYCLES - 1)) begin
          running    <= 1'b0;
          draining   <= 1'b0;
          mbist_done <= 1'b1;
          mbist_fail <= |fail_flags;
        end
      end
    end
  end

  assign mbist_status = {14'd0, running, mbist_done, 3'd0, fail_flags};

endmodule
