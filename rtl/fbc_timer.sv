// ============================================================================
// fbc_timer.sv
// Slot and guard timer with its registers
// ============================================================================
module fbc_timer
  import fbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Register access
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  input  logic [15:0]          reg_wdata,
  output logic [31:0]          reg_rdata,
  output logic                 timer_run,
  output logic                 beam_error,

  // Stream 0 at the RX port register
  input  logic                 sample_accepted,
  input  logic                 frame_accepted,

  // Schedule reads and writes
  output logic                 fetch_request,
  output logic [7:0]           fetch_addr,
  input  logic                 fetch_grant,
  input  logic                 read_dir,
  input  logic [5:0]           read_beam,
  input  logic                 write_strobe,
  input  logic [7:0]           write_addr,
  input  logic                 write_dir,
  input  logic [5:0]           write_beam,

  // Tags of the sample in the RX port register
  output logic                 sample_guard,
  output logic                 sample_dir,

  // TDD spine, one copy a partition
  output logic [3:0]           tdd_load,
  output logic [3:0]           tdd_switch,
  output logic [3:0]           tdd_dir,
  output logic [3:0][5:0]      tdd_beam,
  output logic [3:0]           tdd_guard
);

  localparam logic [15:0] SLOT_LEN_RESET  = 16'd30720;
  localparam logic [15:0] GUARD_LEN_RESET = 16'd1024;
  localparam logic [7:0]  LOAD_LEAD_RESET = 8'd64;
  localparam logic [8:0]  SCHED_LEN_RESET = 9'd20;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  // Registers
  logic        timer_enable;
  logic [15:0] slot_len;
  logic [15:0] guard_len;
  logic [7:0]  load_lead;
  logic [8:0]  sched_len;

  // Clamped settings
  logic [15:0] preload_index;
  logic [15:0] switch_index;
  logic [15:0] last_index;
  logic [15:0] guard_limit;
  logic [8:0]  sched_limit;

  // Slot state
  state_t      state;
  logic [7:0]  slot;
  logic        slot_dir;
  logic [5:0]  slot_beam;
  logic [15:0] sample_index;
  logic        guard_active;
  logic        first_slot;
  logic        upcoming_change;
  logic        upcoming_dir_change;
  logic        upcoming_dir;
  logic [5:0]  upcoming_beam;

  // Entry of the next slot
  logic        entry_valid;
  logic [7:0]  entry_addr;
  logic        entry_dir;
  logic [5:0]  entry_beam;
  logic [1:0]  flight;
  logic [7:0]  flight_addr;
  logic        flight_discard;

  // Timer output register
  logic        load_strobe;
  logic        switch_strobe;
  logic        load_dir;
  logic [5:0]  load_beam;
  logic        guard_level;

  // Register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_enable <= 1'b0;
      slot_len     <= SLOT_LEN_RESET;
      guard_len    <= GUARD_LEN_RESET;
      load_lead    <= LOAD_LEAD_RESET;
      sched_len    <= SCHED_LEN_RESET;
    end else if (reg_write) begin
      case (reg_addr)
        T_CTRL      : timer_enable <= reg_wdata[0];
        T_SLOT_LEN  : slot_len     <= reg_wdata[15:0];
        T_GUARD_LEN : guard_len    <= reg_wdata[15:0];
        T_LOAD_LEAD : load_lead    <= reg_wdata[7:0];
        T_SCHED_LEN : sched_len    <= reg_wdata[8:0];
        default     : ;
      endcase
    end
  end

  // Register reads
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      T_CTRL        : reg_rdata[0]     = timer_enable;
      T_SLOT_LEN    : reg_rdata[15:0]  = slot_len;
      T_GUARD_LEN   : reg_rdata[15:0]  = guard_len;
      T_LOAD_LEAD   : reg_rdata[7:0]   = load_lead;
      T_SCHED_LEN   : reg_rdata[8:0]   = sched_len;
      T_TIMER_STATE : reg_rdata[21:0]  = {slot_beam, 7'd0, slot_dir, slot};
      default       : ;
    endcase
  end

  assign timer_run = (state == RUN);

  // Clamps, registered to keep them off the sample path
  logic [15:0] slot_len_clamped;
  logic [7:0]  load_lead_clamped;

  assign slot_len_clamped  = (slot_len < 16'(SLOT_LEN_MIN)) ? 16'(SLOT_LEN_MIN) : slot_len;
  assign load_lead_clamped = (load_lead < 8'(LOAD_LEAD_MIN)) ? 8'(LOAD_LEAD_MIN) : load_lead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_index <= SLOT_LEN_RESET - 16'(LOAD_LEAD_RESET);
      switch_index  <= SLOT_LEN_RESET - 16'd4;
      last_index    <= SLOT_LEN_RESET - 16'd1;
      guard_limit   <= GUARD_LEN_RESET;
      sched_limit   <= SCHED_LEN_RESET;
    end else begin
      preload_index <= slot_len_clamped - 16'(load_lead_clamped);
      switch_index  <= slot_len_clamped - 16'd4;
      last_index    <= slot_len_clamped - 16'd1;
      guard_limit   <= (guard_len < 16'(GUARD_LEN_MIN)) ? 16'(GUARD_LEN_MIN) : guard_len;
      sched_limit   <= (sched_len == 9'd0 || sched_len > 9'd256) ? 9'd256 : sched_len;
    end
  end

  // Sample events
  logic       run_sample;
  logic       frame_start;
  logic       at_preload;
  logic       at_switch;
  logic       at_first_switch;
  logic       at_last;
  logic [7:0] next_slot;
  logic       entry_differs;
  logic       entry_dir_differs;
  logic       guard_continues;

  assign run_sample        = (state == RUN) && sample_accepted;
  assign frame_start       = (state == WAIT) && frame_accepted;
  assign at_preload        = (sample_index == preload_index);
  assign at_switch         = (sample_index == switch_index);
  assign at_first_switch   = first_slot && (sample_index == 16'(FIRST_SWITCH));
  assign at_last           = (sample_index >= last_index);
  assign next_slot         = ({1'b0, slot} + 9'd1 >= sched_limit) ? 8'd0 : slot + 8'd1;
  assign entry_dir_differs = (entry_dir != slot_dir);
  assign entry_differs     = entry_dir_differs || (entry_beam != slot_beam);
  assign guard_continues   = guard_active && ({1'b0, sample_index} + 17'd1 < {1'b0, guard_limit});

  assign sample_guard = guard_level;
  assign sample_dir   = frame_start ? entry_dir : slot_dir;

  // Slot sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      slot                <= '0;
      slot_dir            <= 1'b0;
      slot_beam           <= '0;
      sample_index        <= '0;
      guard_active        <= 1'b0;
      first_slot          <= 1'b0;
      upcoming_change     <= 1'b0;
      upcoming_dir_change <= 1'b0;
      upcoming_dir        <= 1'b0;
      upcoming_beam       <= '0;
      load_strobe         <= 1'b0;
      switch_strobe       <= 1'b0;
      load_dir            <= 1'b0;
      load_beam           <= '0;
      guard_level         <= 1'b0;
      beam_error          <= 1'b0;
    end else begin
      load_strobe   <= 1'b0;
      switch_strobe <= 1'b0;
      beam_error    <= 1'b0;

      if (!timer_enable) begin
        state               <= IDLE;
        slot                <= '0;
        slot_dir            <= 1'b0;
        slot_beam           <= '0;
        sample_index        <= '0;
        guard_active        <= 1'b0;
        first_slot          <= 1'b0;
        upcoming_change     <= 1'b0;
        upcoming_dir_change <= 1'b0;
        guard_level         <= 1'b0;
      end else if (state == IDLE) begin
        state       <= WAIT;
        guard_level <= 1'b1;
      end else if (frame_start) begin
        // First slot: load at sample 0, switch at FIRST_SWITCH, full guard
        state        <= RUN;
        slot         <= '0;
        slot_dir     <= entry_dir;
        slot_beam    <= entry_beam;
        sample_index <= 16'd1;
        guard_active <= 1'b1;
        guard_level  <= 1'b1;
        first_slot   <= 1'b1;
        load_strobe  <= 1'b1;
        load_dir     <= entry_dir;
        load_beam    <= entry_beam;
        beam_error   <= (entry_beam >= 6'(BEAMS));
      end else if (run_sample) begin
        if (at_last) begin
          sample_index        <= '0;
          slot                <= next_slot;
          guard_active        <= upcoming_dir_change;
          guard_level         <= upcoming_dir_change;
          first_slot          <= 1'b0;
          upcoming_change     <= 1'b0;
          upcoming_dir_change <= 1'b0;
          if (upcoming_change) begin
            slot_dir  <= upcoming_dir;
            slot_beam <= upcoming_beam;
          end
        end else begin
          sample_index <= sample_index + 16'd1;
          guard_active <= guard_continues;
          guard_level  <= guard_continues;
        end

        if (at_preload) begin
          upcoming_change     <= entry_differs;
          upcoming_dir_change <= entry_dir_differs;
          upcoming_dir        <= entry_dir;
          upcoming_beam       <= entry_beam;
          load_strobe         <= entry_differs;
          beam_error          <= (entry_beam >= 6'(BEAMS));
          if (entry_differs) begin
            load_dir  <= entry_dir;
            load_beam <= entry_beam;
          end
        end

        if ((at_switch && upcoming_change) || at_first_switch) begin
          switch_strobe <= 1'b1;
        end
      end
    end
  end

  // Entry of the next slot, kept current by watching register writes
  logic [7:0] wanted_addr;
  logic       entry_usable;
  logic       snoop_hit;

  assign wanted_addr  = (state == RUN) ? next_slot : 8'd0;
  assign entry_usable = entry_valid && (entry_addr == wanted_addr);
  assign snoop_hit    = write_strobe && (write_addr == wanted_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_request  <= 1'b0;
      fetch_addr     <= '0;
      flight         <= '0;
      flight_addr    <= '0;
      flight_discard <= 1'b0;
      entry_valid    <= 1'b0;
      entry_addr     <= '0;
      entry_dir      <= 1'b0;
      entry_beam     <= '0;
    end else begin
      flight <= {flight[0], fetch_request && fetch_grant};

      if (fetch_request && fetch_grant) begin
        flight_addr <= fetch_addr;
      end

      if (state == IDLE) begin
        fetch_request <= 1'b0;
      end else if (fetch_request) begin
        fetch_request <= !fetch_grant;
      end else if (!entry_usable && flight == 2'b00) begin
        fetch_request <= 1'b1;
        fetch_addr    <= wanted_addr;
      end

      // A write that lands behind a fetch in flight makes the fetched word stale.
      if (flight[1]) begin
        flight_discard <= 1'b0;
      end
      if (snoop_hit && flight[0]) begin
        flight_discard <= 1'b1;
      end

      if (state == IDLE) begin
        entry_valid <= 1'b0;
      end else if (snoop_hit) begin
        entry_valid <= 1'b1;
        entry_addr  <= wanted_addr;
        entry_dir   <= write_dir;
        entry_beam  <= write_beam;
      end else if (flight[1] && !flight_discard) begin
        entry_valid <= 1'b1;
        entry_addr  <= flight_addr;
        entry_dir   <= read_dir;
        entry_beam  <= read_beam;
      end
    end
  end

  // TDD spine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdd_load   <= '0;
      tdd_switch <= '0;
      tdd_dir    <= '0;
      tdd_beam   <= '0;
      tdd_guard  <= '0;
    end else begin
      tdd_load   <= {4{load_strobe}};
      tdd_switch <= {4{switch_strobe}};
      tdd_dir    <= {4{load_dir}};
      tdd_beam   <= {4{load_beam}};
      tdd_guard  <= {4{guard_level}};
    end
  end

endmodule
