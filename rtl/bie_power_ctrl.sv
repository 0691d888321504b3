// Pipe-B power sequencer, clamp enable, reset and clock gate.
module bie_power_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       test_b_open,

  input  logic       on_req,
  input  logic       force_req,
  input  logic       b_idle,

  output logic       b_on,
  output logic [3:0] state,
  output logic       clamp_open,
  output logic       scan_open,
  output logic       b_rst_n,
  output logic       b_force,
  output logic       b_clk
);

  typedef enum logic [2:0] {
    OFF = 3'd0,
    START = 3'd1,
    OPEN = 3'd2,
    RUN = 3'd3,
    DRAIN = 3'd4,
    STOP = 3'd5,
    ISOLATE = 3'd6
  } power_state_t;

  localparam logic [2:0] START_COUNT = 3'd7;   // eight cycles
  localparam logic [2:0] STEP_COUNT = 3'd1;    // two cycles

  power_state_t current;
  power_state_t next;
  logic [2:0]   count;
  logic         count_done;
  logic         clock_enable;
  logic         b_reset;
  logic         open_next;

  // SEQUENCER
  assign count_done = (count == 3'd0);

  always_comb begin
    next = current;
    case (current)
      OFF: begin
        if (on_req) begin
          next = START;
        end
      end
      START: begin
        if (count_done) begin
          next = OPEN;
        end
      end
      OPEN: begin
        if (count_done) begin
          next = RUN;
        end
      end
      RUN: begin
        if (!on_req) begin
          next = DRAIN;
        end
      end
      DRAIN: begin
        if (b_idle) begin
          next = STOP;
        end
      end
      STOP: begin
        if (count_done) begin
          next = ISOLATE;
        end
      end
      ISOLATE: begin
        if (count_done) begin
          next = OFF;
        end
      end
      default: begin
        next = OFF;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= OFF;
      count <= '0;
      clock_enable <= 1'b0;
      b_reset <= 1'b1;
    end else begin
      current <= next;

      if ((next != current) && (next == START)) begin
        count <= START_COUNT;
      end else if (next != current) begin
        count <= STEP_COUNT;
      end else if (!count_done) begin
        count <= count - 3'd1;
      end

      clock_enable <= (next != OFF);
      b_reset <= (next != RUN) && (next != DRAIN);
    end
  end

  // CLAMP ENABLE
  // Asynchronous reset, so the clamps are closed from power-up before the clock
  // runs. The register holds while test_mode is 1, so scan shifting cannot open
  // the clamps.
  assign open_next = (next == OPEN) || (next == RUN) || (next == DRAIN) || (next == STOP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_open <= 1'b0;
    end else if (!test_mode) begin
      clamp_open <= open_next;
    end
  end

  // PIPE-B CLOCK
  bie_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(test_mode),
    .gclk       (b_clk)
  );

  // OUTPUTS
  assign state = {1'b0, current};
  assign b_on = (current == RUN);
  assign b_force = force_req && (current == DRAIN);
  assign scan_open = test_mode && (clamp_open || test_b_open);
  assign b_rst_n = rst_n && !b_reset;

endmodule
