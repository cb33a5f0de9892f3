// March C- sequencer that drives every BIST collar with one broadcast command.
module bsm_bist #(
  parameter int MACROS = 17
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              bist_started,
  input  logic [MACROS-1:0] fail_in,
  output logic [MACROS-1:0] fail_out,

  output logic              bist_run,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [8:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_expect,
  output logic              bist_clear
);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;  // last read to settled fail bits

  state_t     state;
  logic       start_q;        // edge register, resets to 1
  logic       start_edge;
  logic [2:0] element;
  logic       phase;          // 0 read, 1 write, in two-operation elements
  logic [8:0] index;
  logic [2:0] drain_count;

  logic       two_operations;
  logic       descending;
  logic       write_now;
  logic       read_polarity;
  logic       write_polarity;
  logic       address_done;
  logic       march_done;

  // START EDGE
  // start_q resets to 1, so a start level that is still high after a reset is
  // not an edge and cannot run BIST again.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b1;
    end else begin
      start_q <= start;
    end
  end

  assign start_edge = start & ~start_q & (state == IDLE);

  // MARCH ELEMENTS
  // {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}
  assign two_operations = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_polarity = (element == 3'd2) | (element == 3'd4);
  assign write_polarity = (element == 3'd1) | (element == 3'd3);
  assign write_now = (element == 3'd0) | (two_operations & phase);
  assign address_done = ~two_operations | phase;
  assign march_done = address_done & (&index) & (element == LAST_ELEMENT);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      element <= '0;
      phase <= 1'b0;
      index <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          element <= '0;
          phase <= 1'b0;
          index <= '0;
          if (start_edge) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          state <= MARCH;
        end
        MARCH: begin
          if (address_done) begin
            phase <= 1'b0;
            index <= index + 9'd1;
            if (&index) begin
              element <= element + 3'd1;
            end
          end else begin
            phase <= 1'b1;
          end
          if (march_done) begin
            state <= DRAIN;
            drain_count <= DRAIN_CYCLES;
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BROADCAST COMMAND
  // bist_run stays high for the cycle after the last command, so the collars
  // still take it.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_run <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_run <= start_edge | (state == ENTER) | (state == MARCH);
      bist_men <= state == MARCH;
      bist_wen <= (state == MARCH) & write_now;
      bist_ren <= (state == MARCH) & ~write_now;
      bist_addr <= descending ? ~index : index;
      bist_data <= write_polarity;
      bist_expect <= read_polarity;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      bist_started <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_started <= start_edge;
      bist_clear <= start_edge;
      if (start_edge) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (state == DRAIN && drain_count == 3'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // FAIL REGISTER
  // The collars clear their fail bits at the start of a run, so the bits seen by
  // the TAP read all ones until done and change in the same cycle as done rises.
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_out <= '1;
    end else if (start_edge) begin
      fail_out <= '1;
    end else if (state == DRAIN && drain_count == 3'd0) begin
      fail_out <= fail_in;
    end
  end

endmodule
