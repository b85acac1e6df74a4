// ----------------------------------------------------------------------------
// zdr_stream_in.sv  Stream framing, capture and bank requests
// ----------------------------------------------------------------------------

module zdr_stream_in
  import zdr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  input  logic [11:0]            s_axis_real,
  input  logic [11:0]            s_axis_imag,
  input  logic [5:0]             s_axis_tuser,

  input  logic [15:0]            kp,
  input  logic [15:0]            ki,
  input  logic [15:0]            slew,
  input  logic [3:0][15:0]       base_code,
  input  logic                   capture_request,
  input  logic                   focus_taken,

  output logic [7:0]             bank_request_valid,
  output logic                   bank_request_write,
  output logic [7:0][7:0]        bank_request_address,
  output logic [47:0]            bank_request_data,
  output logic [2:0]             bank_rotation,

  output logic [LANES-1:0][11:0] live_real,
  output logic [LANES-1:0][11:0] live_imag,
  output logic [LANES-1:0]       live_valid,
  output logic [LANES-1:0]       live_odd,
  output logic [LANES-1:0]       live_first,
  output logic [LANES-1:0]       live_last,

  output plane_context_t         score_context,
  output logic                   stack_valid,
  output logic                   capture_busy,
  output logic                   framing_error_event,
  output logic                   no_stack_event
);

  localparam logic [3:0] BASE_LIMIT     = 4'(16 - LANES);
  localparam int         LIVE_DEPTH     = 5;
  localparam int         ROTATION_DEPTH = 3;

  logic                   beat_active;
  logic                   beat_first;
  logic                   beat_final;
  logic                   beat_odd;
  logic                   missing_last;
  logic                   plane_good;
  logic                   framing_error;
  logic                   plane_scored;
  logic                   plane_capture;
  logic [7:0]             beat_index_next;
  logic                   discard_next;
  logic                   final_beat_next;
  logic                   capture_start;
  logic                   capture_done;
  logic                   scored_done;
  logic [3:0]             base_requested;
  logic                   base_clamped;
  logic [3:0]             base_used_first;
  logic [3:0]             base_used;
  logic [7:0]             bank_in_window;
  logic [7:0]             bank_plane_high;
  logic                   read_request;
  logic                   write_request;

  logic                   in_valid_q;
  logic                   in_last_q;
  logic [11:0]            in_real_q;
  logic [11:0]            in_imag_q;
  logic [5:0]             in_user_q;
  logic [7:0]             beat_index_q;
  logic                   discard_q;
  logic                   plane_scored_q;
  logic                   plane_capture_q;
  logic                   capture_request_seen_q;
  logic                   capture_busy_q;
  logic [3:0]             capture_slot_q;
  logic                   stack_valid_q;
  logic [23:0]            even_bin_q;
  logic [1:0]             outstanding_q;
  plane_context_t         context_q;
  plane_context_t         score_context_q;
  logic [2:0]             rotation_q [1:ROTATION_DEPTH];
  logic [11:0]            live_real_q [1:LIVE_DEPTH-1];
  logic [11:0]            live_imag_q [1:LIVE_DEPTH-1];
  logic [LIVE_DEPTH-1:1]  live_valid_q;
  logic [LIVE_DEPTH-1:1]  live_odd_q;
  logic [LIVE_DEPTH-1:1]  live_first_q;
  logic [LIVE_DEPTH-1:1]  live_last_q;
  logic [LANES-1:0][11:0] lane_real_q;
  logic [LANES-1:0][11:0] lane_imag_q;
  logic [LANES-1:0]       lane_valid_q;
  logic [LANES-1:0]       lane_odd_q;
  logic [LANES-1:0]       lane_first_q;
  logic [LANES-1:0]       lane_last_q;
  logic [1:0]             framing_error_q;
  logic [1:0]             no_stack_q;

  // -- Input register ---------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_last_q <= s_axis_tlast;
    in_real_q <= s_axis_real;
    in_imag_q <= s_axis_imag;
    in_user_q <= s_axis_tuser;
  end

  // -- Framing ----------------------------------------------------------------

  assign beat_active   = in_valid_q & ~discard_q;
  assign beat_first    = beat_index_q == 8'd0;
  assign beat_final    = beat_index_q == 8'd255;
  assign beat_odd      = beat_index_q[0];
  assign missing_last  = beat_final & ~in_last_q;
  assign plane_good    = beat_active & beat_final & in_last_q;
  assign framing_error = beat_active & (beat_final ^ in_last_q);

  // A beat with tlast ends the plane, early or not. A final beat without it
  // starts a discard that runs up to and including the next tlast.
  always_comb begin
    beat_index_next = beat_index_q;
    discard_next    = discard_q;
    if (in_valid_q) begin
      if (discard_q) begin
        discard_next = ~in_last_q;
      end else if (beat_final | in_last_q) begin
        beat_index_next = 8'd0;
        discard_next    = missing_last;
      end else begin
        beat_index_next = beat_index_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index_q <= 8'd0;
      discard_q    <= 1'b0;
    end else begin
      beat_index_q <= beat_index_next;
      discard_q    <= discard_next;
    end
  end

  // Plane kind, fixed at the first beat
  assign plane_scored  = beat_first ? stack_valid_q & ~capture_busy_q : plane_scored_q;
  assign plane_capture = beat_first ? capture_busy_q : plane_capture_q;

  always_ff @(posedge clk) begin
    if (beat_active) begin
      plane_scored_q  <= plane_scored;
      plane_capture_q <= plane_capture;
    end
  end

  // -- Backpressure -----------------------------------------------------------

  // The final beat of a scored plane waits while two results are still owed
  // on the focus link. tready looks at the beat after the one now in the
  // input register, so it depends on registers only.
  assign final_beat_next = ~discard_next & (beat_index_next == 8'd255);
  assign s_axis_tready   = ~reset & ~(final_beat_next & plane_scored_q & outstanding_q[1]);

  assign scored_done = plane_good & plane_scored;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_q <= 2'd0;
    end else if (scored_done & ~focus_taken) begin
      outstanding_q <= outstanding_q + 2'd1;
    end else if (~scored_done & focus_taken) begin
      outstanding_q <= outstanding_q - 2'd1;
    end
  end

  // -- Capture ----------------------------------------------------------------

  // The request is a pulse of one aclk cycle, two clk cycles, so only its
  // rising edge acts. The register file sends none while a capture is busy.
  assign capture_start = capture_request & ~capture_request_seen_q;
  assign capture_done  = plane_good & plane_capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_request_seen_q <= 1'b0;
      capture_busy_q         <= 1'b0;
      stack_valid_q          <= 1'b0;
    end else begin
      capture_request_seen_q <= capture_request;
      if (capture_start) begin
        capture_busy_q <= 1'b1;
        stack_valid_q  <= 1'b0;
      end else if (capture_done && capture_slot_q == 4'd15) begin
        capture_busy_q <= 1'b0;
        stack_valid_q  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      capture_slot_q <= 4'd0;
    end else if (capture_done) begin
      capture_slot_q <= capture_slot_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q & ~beat_odd) begin
      even_bin_q <= {in_imag_q, in_real_q};
    end
  end

  // -- Plane context ----------------------------------------------------------

  assign base_requested  = in_user_q[5:2];
  assign base_clamped    = base_requested > BASE_LIMIT;
  assign base_used_first = base_clamped ? BASE_LIMIT : base_requested;

  always_ff @(posedge clk) begin
    if (beat_active & beat_first) begin
      context_q.depth          <= in_user_q[1:0];
      context_q.base_requested <= base_requested;
      context_q.base_used      <= base_used_first;
      context_q.base_clamped   <= base_clamped;
      context_q.kp             <= kp;
      context_q.ki             <= ki;
      context_q.slew           <= slew;
      context_q.base_code      <= base_code[in_user_q[1:0]];
    end
  end

  // The next plane's first beat can follow the final beat at once, so the
  // scoring side gets its own copy.
  always_ff @(posedge clk) begin
    if (scored_done) begin
      score_context_q <= context_q;
    end
  end

  // -- Bank requests ----------------------------------------------------------

  assign base_used = beat_first ? base_used_first : context_q.base_used;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] offset;
      logic [3:0] plane;
      offset                = 3'(bank) - base_used[2:0];
      plane                 = base_used + {1'b0, offset};
      bank_in_window[bank]  = int'(offset) < LANES;
      bank_plane_high[bank] = plane > 4'd7;
    end
  end

  // Reads go out with the even bin and fetch the pair, and capture writes go
  // out with the odd bin.
  assign read_request  = beat_active & plane_scored & ~beat_odd;
  assign write_request = beat_active & plane_capture & beat_odd;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_request_valid[bank]   = (read_request & bank_in_window[bank])
                                 | (write_request & (capture_slot_q[2:0] == 3'(bank)));
      bank_request_address[bank] = {plane_capture ? capture_slot_q[3] : bank_plane_high[bank], beat_index_q[7:1]};
    end
  end

  assign bank_request_write = write_request;
  assign bank_request_data  = {in_imag_q, in_real_q, even_bin_q};

  // Rotation tag, aligned with the banks' read_valid
  always_ff @(posedge clk) begin
    rotation_q[1] <= base_used[2:0];
    for (int stage = 2; stage <= ROTATION_DEPTH; stage++) begin
      rotation_q[stage] <= rotation_q[stage - 1];
    end
  end

  assign bank_rotation = rotation_q[ROTATION_DEPTH];

  // -- Live bin delay ---------------------------------------------------------

  // Five stages after the input register match the address register, SRAM,
  // bank output register and two rotation stages. The last stage has one
  // copy per lane, placed at the lane, so that the broadcast across the lane
  // columns is a wire of its own cycle and the multipliers start locally.
  always_ff @(posedge clk) begin
    live_real_q[1]  <= in_real_q;
    live_imag_q[1]  <= in_imag_q;
    live_odd_q[1]   <= beat_odd;
    live_first_q[1] <= beat_first;
    live_last_q[1]  <= plane_good;
    for (int stage = 2; stage < LIVE_DEPTH; stage++) begin
      live_real_q[stage]  <= live_real_q[stage - 1];
      live_imag_q[stage]  <= live_imag_q[stage - 1];
      live_odd_q[stage]   <= live_odd_q[stage - 1];
      live_first_q[stage] <= live_first_q[stage - 1];
      live_last_q[stage]  <= live_last_q[stage - 1];
    end
    lane_real_q  <= {LANES{live_real_q[LIVE_DEPTH-1]}};
    lane_imag_q  <= {LANES{live_imag_q[LIVE_DEPTH-1]}};
    lane_odd_q   <= {LANES{live_odd_q[LIVE_DEPTH-1]}};
    lane_first_q <= {LANES{live_first_q[LIVE_DEPTH-1]}};
    lane_last_q  <= {LANES{live_last_q[LIVE_DEPTH-1]}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live_valid_q <= '0;
      lane_valid_q <= '0;
    end else begin
      live_valid_q <= {live_valid_q[LIVE_DEPTH-2:1], beat_active & plane_scored};
      lane_valid_q <= {LANES{live_valid_q[LIVE_DEPTH-1]}};
    end
  end

  assign live_real  = lane_real_q;
  assign live_imag  = lane_imag_q;
  assign live_valid = lane_valid_q;
  assign live_odd   = lane_odd_q;
  assign live_first = lane_first_q;
  assign live_last  = lane_last_q;

  // -- Status -----------------------------------------------------------------

  // Events stay high for two clk cycles, so that one aclk edge sees each
  always_ff @(posedge clk) begin
    if (reset) begin
      framing_error_q <= 2'b00;
      no_stack_q      <= 2'b00;
    end else begin
      framing_error_q <= {framing_error_q[0], framing_error};
      no_stack_q      <= {no_stack_q[0], plane_good & ~plane_scored & ~plane_capture};
    end
  end

  assign framing_error_event = |framing_error_q;
  assign no_stack_event      = |no_stack_q;
  assign stack_valid         = stack_valid_q;
  assign capture_busy        = capture_busy_q;
  assign score_context       = score_context_q;

  // -- Assertions -------------------------------------------------------------

  outstanding_in_range: assert property (@(posedge clk) disable iff (reset)
    outstanding_q != 2'd3);

  discard_from_first_beat: assert property (@(posedge clk) disable iff (reset)
    ~discard_q | beat_first);

  no_final_beat_while_owed: assert property (@(posedge clk) disable iff (reset)
    ~scored_done | ~outstanding_q[1]);

endmodule
