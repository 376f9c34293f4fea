module wps_port_link (
  input  logic        clk,
  input  logic        rst_n,

  // engine side
  input  logic        live,
  input  logic [9:0]  progress_gray,
  output logic        closed,
  output logic        ack,

  // core side
  input  logic        held,
  input  logic [15:0] oldest_seq,
  input  logic        busy,
  input  logic        error,
  output logic        open,
  output logic        clear,

  // progress and status
  output logic [9:0]  prog_count,
  output logic        stat_live,
  output logic        stat_wait_reset,
  output logic        stat_aborted,
  output logic [15:0] stat_abort_seq,
  output logic        stat_error,
  output logic        stat_idle
);

  typedef enum logic [1:0] {
    L_CLOSED,
    L_DRAIN,
    L_ACK,
    L_OPEN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       live_sync;
  logic [9:0] progress_sync;
  logic [9:0] progress_binary;
  logic [9:0] progress_offset;
  logic [1:0] drain_count;
  logic       clear_reg;

  wps_sync #(.WIDTH(1)) u_live_sync (
    .clk(clk),
    .d  (live),
    .q  (live_sync)
  );

  wps_sync #(.WIDTH(10)) u_progress_sync (
    .clk(clk),
    .d  (progress_gray),
    .q  (progress_sync)
  );

  wps_gray_to_binary #(.WIDTH(10)) u_progress_decode (
    .gray  (progress_sync),
    .binary(progress_binary)
  );

  // handshake with the engine side
  always_comb begin
    state_next = state;
    case (state)
      L_CLOSED: if (!live_sync) state_next = L_DRAIN;
      L_DRAIN:  if (drain_count == 2'd2) state_next = L_ACK;
      L_ACK:    if (live_sync) state_next = L_OPEN;
      L_OPEN:   if (!live_sync) state_next = L_DRAIN;
      default:  state_next = L_CLOSED;
    endcase
  end

  // the fifo pointers clear only in the handshake, never by the core reset,
  // and the acknowledge rises two cycles after they clear, so that the
  // engine side never sees a moved pointer ahead of the flag that explains it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= L_CLOSED;
      closed      <= 1'b1;
      ack         <= 1'b0;
      clear_reg   <= 1'b0;
      drain_count <= '0;
    end else begin
      state       <= state_next;
      closed      <= (state_next == L_CLOSED);
      ack         <= (state_next == L_ACK);
      clear_reg   <= (state_next == L_DRAIN) || (state_next == L_ACK);
      drain_count <= (state == L_DRAIN) ? drain_count + 1'b1 : 2'd0;
    end
  end

  assign open  = (state == L_OPEN);
  assign clear = clear_reg;

  // abort of the held rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_aborted   <= 1'b0;
      stat_abort_seq <= '0;
    end else if ((state == L_OPEN) && !live_sync && held && !stat_aborted) begin
      stat_aborted   <= 1'b1;
      stat_abort_seq <= oldest_seq;
    end
  end

  // progress, rebased on the frozen count when the engine side reopens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prog_count      <= '0;
      progress_offset <= '0;
    end else begin
      if ((state == L_ACK) && live_sync) begin
        progress_offset <= prog_count;
      end
      if (open && !stat_aborted) begin
        prog_count <= progress_offset + progress_binary;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_live       <= 1'b0;
      stat_wait_reset <= 1'b0;
      stat_error      <= 1'b0;
      stat_idle       <= 1'b0;
    end else begin
      stat_live       <= (state_next == L_OPEN);
      stat_wait_reset <= (state_next == L_CLOSED);
      stat_error      <= stat_error || error;
      stat_idle       <= !held && !busy;
    end
  end

endmodule
