// Event counters on one adder
module control_counter_store #(
  parameter int COUNTERS = 2,
  parameter int STEP     = 1
) (
  input  logic                          clk,
  input  logic                          rst,

  // Events of this cycle, steps[i] adds to counter i
  input  logic [COUNTERS-1:0][STEP-1:0] steps,

  // A copy of counter copy_index, taken at its next turn. copy_done pulses
  // with copy_value at most COUNTERS + 1 cycles after copy_request.
  input  logic                          copy_request,
  input  logic [4:0]                    copy_index,
  output logic                          copy_done,
  output logic [31:0]                   copy_value
);

  localparam int TURN    = COUNTERS > 1 ? $clog2(COUNTERS) : 1;
  localparam int PENDING = $clog2(COUNTERS * (2 ** STEP - 1) + 1);

  // Visit one counter per cycle, with the next turn kept in a register too
  logic [TURN-1:0] turn;
  logic [TURN-1:0] next_turn;
  logic            last_turn;
  logic            filled;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      turn      <= '0;
      next_turn <= TURN'(1 % COUNTERS);
      last_turn <= COUNTERS == 1;
      filled    <= 1'b0;
    end else begin
      turn      <= next_turn;
      next_turn <= next_turn == TURN'(COUNTERS - 1) ? '0 : next_turn + 1'b1;
      last_turn <= next_turn == TURN'(COUNTERS - 1);
      if (last_turn) filled <= 1'b1;
    end

  // Register the events beside the store, since they come from units
  // across the device
  logic [COUNTERS-1:0][STEP-1:0] steps_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) steps_held <= '0;
    else     steps_held <= steps;

  // Gather each counter's steps, and hand them over in the cycle before its
  // turn, so that the adder starts from registers
  logic [COUNTERS-1:0][PENDING-1:0] pending;
  logic [PENDING-1:0]               head;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending <= '0;
      head    <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++)
        pending[i] <= next_turn == TURN'(i) ? '0 : pending[i] + PENDING'(steps_held[i]);
      head <= pending[next_turn] + PENDING'(steps_held[next_turn]);
    end

  // Read each count one cycle ahead of its turn. The RAM has no reset, so
  // stored keeps its reset zero until the first round has written every word.
  logic [31:0] count [COUNTERS];
  logic [31:0] stored;
  logic [31:0] total;

  always_ff @(posedge clk or posedge rst)
    if (rst)                      stored <= '0;
    else if (filled || last_turn) stored <= count[next_turn];

  // Add the steps and write the count back
  assign total = stored + 32'(head);

  always_ff @(posedge clk) count[turn] <= total;

  // Copy a counter at its turn, where total is its value at this edge
  logic       wanted;
  logic [4:0] wanted_index;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wanted       <= 1'b0;
      wanted_index <= '0;
      copy_done    <= 1'b0;
      copy_value   <= '0;
    end else begin
      copy_done <= 1'b0;
      if (copy_request) begin
        wanted       <= 1'b1;
        wanted_index <= copy_index;
      end else if (wanted && wanted_index == 5'(turn)) begin
        wanted     <= 1'b0;
        copy_done  <= 1'b1;
        copy_value <= total;
      end
    end

endmodule
