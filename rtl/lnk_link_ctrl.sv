// Link state and epochs

module lnk_link_ctrl
  import lnk_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_enable,
  input  logic       aligned,
  input  logic       rx_hdr_valid,
  input  logic [2:0] rx_hdr_type,
  input  logic [3:0] rx_hdr_init_id,
  input  logic [3:0] rx_hdr_echo_id,
  input  logic       rx_hdr_echo_valid,
  input  logic       init_sent,
  output logic [1:0] link_state,
  output logic       link_run,
  output logic       link_up,
  output logic       fab_link_up,
  output logic       seq_restart,
  output logic       epoch_restart,
  output logic       partner_load,
  output logic       rx_hdr_current,
  output logic       partner_confirmed,
  output logic       init_send,
  output logic [3:0] init_id,
  output logic [3:0] echo_id,
  output logic       echo_valid
);

  localparam int SETTLE_WIDTH = $clog2(INIT_SETTLE + 1);

  logic [1:0] state;
  logic [1:0] state_next;
  logic enter_init;
  logic init_flit;
  logic echo_own;
  logic current;
  logic partner_reset;
  logic record;
  logic echo_seen;
  logic init_answer;
  logic init_done;
  logic [SETTLE_WIDTH-1:0] settle_count;
  logic settled;
  logic partner_valid;
  logic [3:0] partner_id;
  logic [3:0] epoch;
  logic       epoch_fresh;

  // Classify the received header. A flit of the current epochs carries the
  // recorded partner epoch and echoes our own.
  assign init_flit = rx_hdr_valid && (rx_hdr_type == FLIT_INIT);
  assign echo_own = rx_hdr_echo_valid && (rx_hdr_echo_id == epoch);
  assign current = rx_hdr_valid && partner_valid && (rx_hdr_init_id == partner_id) && echo_own;
  assign settled = (settle_count == SETTLE_WIDTH'(INIT_SETTLE));

  // Every init flit in INIT records the partner epoch and free slots. In RUN an
  // init flit of the current epochs is a repeat; any other is a partner reset.
  assign partner_reset = (state == LINK_RUN) && init_flit && !current;
  assign record = ((state == LINK_INIT) && init_flit) || partner_reset;

  // Choose the next state
  always_comb begin
    state_next = state;
    if (!link_enable) begin
      state_next = LINK_DOWN;
    end else begin
      case (state)
        LINK_DOWN: begin
          if (aligned) begin
            state_next = LINK_INIT;
          end
        end
        LINK_INIT: begin
          if (!aligned) begin
            state_next = LINK_DOWN;
          end else if (echo_seen && init_done) begin
            state_next = LINK_RUN;
          end
        end
        default: begin
          if (partner_reset) begin
            state_next = LINK_INIT;
          end
        end
      endcase
    end
  end

  assign enter_init = (state_next == LINK_INIT) && (state != LINK_INIT);

  // Hold the state. link_run and link_up are equal copies of RUN, one for the
  // link layer and one for the queues and the fabric side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      link_run <= 1'b0;
      link_up <= 1'b0;
      fab_link_up <= 1'b0;
      seq_restart <= 1'b0;
      epoch_restart <= 1'b0;
      settle_count <= '0;
      init_done <= 1'b0;
    end else begin
      state <= state_next;
      link_run <= (state_next == LINK_RUN);
      link_up <= (state_next == LINK_RUN);
      fab_link_up <= link_up;
      seq_restart <= enter_init;
      epoch_restart <= enter_init && !epoch_fresh;
      if (enter_init) begin
        settle_count <= '0;
        init_done <= 1'b0;
      end else begin
        if ((state == LINK_INIT) && !settled) begin
          settle_count <= settle_count + 1'b1;
        end
        if (init_sent) begin
          init_done <= 1'b1;
        end
      end
    end
  end

  // Note the partner confirmed by a null or sequenced flit of the current epochs
  // in RUN; only then are sequenced flits sent, because a partner still in INIT
  // would drop them. Until then a repeat of the partner's init flit is answered
  // with one init flit of our own, so a partner that missed ours does not wait
  // for ever.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_confirmed <= 1'b0;
      init_answer <= 1'b0;
    end else if (state_next != LINK_RUN) begin
      partner_confirmed <= 1'b0;
      init_answer <= 1'b0;
    end else begin
      if ((state == LINK_RUN) && rx_hdr_current) begin
        partner_confirmed <= 1'b1;
      end
      if ((state == LINK_RUN) && init_flit && current && !partner_confirmed) begin
        init_answer <= 1'b1;
      end else if (init_sent || partner_confirmed) begin
        init_answer <= 1'b0;
      end
    end
  end

  // Record the partner epoch, and note a flit of the current epochs. A new
  // partner epoch cancels an echo seen before it. The record is forgotten only
  // on the way to DOWN, so a lane glitch in RUN never turns a delayed repeat
  // into a partner reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_valid <= 1'b0;
      partner_id <= 4'd0;
      echo_seen <= 1'b0;
    end else if (state_next == LINK_DOWN) begin
      partner_valid <= 1'b0;
      echo_seen <= 1'b0;
    end else begin
      if (record) begin
        partner_valid <= 1'b1;
        partner_id <= rx_hdr_init_id;
      end
      if (enter_init) begin
        echo_seen <= 1'b0;
      end else if ((state == LINK_INIT) && record && (!partner_valid || (rx_hdr_init_id != partner_id))) begin
        echo_seen <= echo_own;
      end else if ((state == LINK_INIT) && (current || (record && echo_own))) begin
        echo_seen <= 1'b1;
      end
    end
  end

  // Count own epochs. A new epoch starts at the first INIT after a core reset and
  // after every RUN. A return from DOWN to INIT keeps the epoch, because repeated
  // losses of alignment would otherwise bring it round to a stale echo.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 4'd0;
      epoch_fresh <= 1'b0;
    end else begin
      if (enter_init && !epoch_fresh) begin
        epoch <= epoch + 4'd1;
      end
      if (enter_init) begin
        epoch_fresh <= 1'b1;
      end else if (state == LINK_RUN) begin
        epoch_fresh <= 1'b0;
      end
    end
  end

  assign link_state = state;
  assign partner_load = record;
  assign rx_hdr_current = current && (rx_hdr_type != FLIT_INIT);
  assign init_send = ((state == LINK_INIT) && settled) || init_answer;
  assign init_id = epoch;
  assign echo_id = partner_id;
  assign echo_valid = partner_valid;

  // Hold the checks off until reset has been seen at two edges in a row and one edge has
  // followed. Each unit's reset copy powers up at any value for one edge, so a single
  // reset edge does not mean that every unit was reset. The flags feed only the checks.
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    reset_before <= !rst_n;
    if (!rst_n && reset_before) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  // Check the state encoding and the fabric view
  assert property (@(posedge clk) disable iff (!rst_n) checks_on |-> state != 2'd3)
    else $error("link state out of range");
  assert property (@(posedge clk) disable iff (!rst_n) checks_on && fab_link_up |-> $past(link_run))
    else $error("fabric link up outside RUN");
  assert property (@(posedge clk) disable iff (!rst_n) checks_on && link_run |-> partner_valid)
    else $error("link in RUN without a partner epoch");

endmodule
