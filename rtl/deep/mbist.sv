// March C- memory test on all ten SRAMs in parallel, one access per core cycle
//
// A start pulse raises bist_hold, so the reset controller holds the data path in reset, then runs the six
// March C- elements over the lane buffers' LANE_DEPTH addresses with every SRAM in step. The 256-word SRAMs
// take part in the lowest 256 addresses only. The lane buffers are read in two cycles, as in function: their
// reads are checked on the second edge after them and the last element leaves an idle cycle after each read.
// The other SRAMs' reads are checked in the cycle after them. A mismatch sets that SRAM's bit in fail_mask,
// and the run passes when all ten bits stay clear.
module mbist #(
  parameter int LANE_DEPTH = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic             pass,
  output logic [9:0]       fail_mask,
  output logic             bist_hold,

  // SRAM BIST ports (0-3 lane buffers, 4-7 edge buffers, 8-9 output banks)
  output logic             bist_en,
  output logic [9:0]       bist_req,
  output logic             bist_we,
  output logic [$clog2(LANE_DEPTH)-1:0] bist_addr,
  output logic             bist_data,
  input  logic [3:0][63:0] lane_rdata,
  input  logic [3:0][47:0] edge_rdata,
  input  logic [1:0][63:0] bank_rdata
);

  localparam int ADDR_BITS = $clog2(LANE_DEPTH);
  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = ADDR_BITS'(LANE_DEPTH - 1);
  localparam logic [9:0] FULL_DEPTH = 10'b00_0000_1111;
  // cycles for the reset controller to reach a hit boundary and assert the data path reset
  localparam logic [4:0] HOLD_CYCLES = 5'd20;
  // sram_wrap delays bist_en by one cycle, so the macro sees one idle cycle on each side of the run
  localparam logic [4:0] ENTER_CYCLES = 5'd2;
  // the last check and the wrappers' blocked cycles, before bist_hold falls (the lane buffers' later check
  // fits in the same count, because the run ends on an idle cycle)
  localparam logic [4:0] LEAVE_CYCLES = 5'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic [2:0] element;
  logic [ADDR_BITS-1:0] address;
  logic       second_op;

  // element shape
  logic       two_ops;
  logic       descending;
  logic       first_value;
  logic       op_write;
  logic       op_idle;
  logic       op_value;
  logic       small_range;
  logic       last_address;
  logic       last_op;

  // The last element reads every address in a row, so it idles after each read to keep the lane buffers'
  // reads two cycles apart.
  assign two_ops = element != 3'd0;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign first_value = (element == 3'd2) | (element == 3'd4);
  assign op_idle = (element == LAST_ELEMENT) & second_op;
  assign op_write = (element == 3'd0) | (second_op & ~op_idle);
  assign op_value = second_op ? ~first_value : first_value;
  assign last_address = descending ? (address == '0) : (address == LAST_ADDRESS);
  assign small_range = address[ADDR_BITS-1:8] == '0;
  assign last_op = ~two_ops | second_op;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            wait_count <= HOLD_CYCLES;
          end
        end
        HOLD: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state <= ENTER;
            wait_count <= ENTER_CYCLES;
          end
        end
        ENTER: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd1) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
          end
        end
        MARCH: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - ADDR_BITS'(1) : address + ADDR_BITS'(1);
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? LAST_ADDRESS : '0;
            end else begin
              state <= LEAVE;
              wait_count <= LEAVE_CYCLES;
            end
          end
        end
        LEAVE: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd1) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign bist_hold = busy;

  // run gate
  // The gate opens on start as well as on busy, so it also takes the cycle in which the sequencer leaves IDLE.
  logic run_enable;
  logic run_clk;

  assign run_enable = busy | start;

  clock_gate u_run_gate (.clk, .enable(run_enable), .scan_en, .gated_clk(run_clk));

  // registered port drive
  logic march_access;

  assign march_access = (state == MARCH) & ~op_idle;

  // bist_en and bist_we are single bits and stay on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      bist_en <= (state == ENTER) | (state == MARCH);
      bist_we <= march_access & op_write;
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_req <= '0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_req <= {10{march_access}} & (FULL_DEPTH | {10{small_range}});
      bist_addr <= address;
      bist_data <= op_value;
    end
  end

  // read check: the macros' read data arrives late in the cycle after the read, so the compare is split
  // over two cycles, byte groups first. The lane buffers' compare takes their read data one edge later,
  // on the second edge after the read, so their expected value and mask pass one stage more.
  logic       check;
  logic [9:0] check_mask;
  logic       expected;
  logic       group_check;
  logic [9:0] group_check_mask;
  logic       lane_expected;
  logic       lane_check;
  logic [3:0] lane_check_mask;
  logic [3:0][7:0] lane_groups;
  logic [3:0][5:0] edge_groups;
  logic [1:0][7:0] bank_groups;
  logic [9:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 1'b0;
      group_check <= 1'b0;
      lane_check <= 1'b0;
    end else begin
      check <= (|bist_req) & ~bist_we;
      group_check <= check;
      lane_check <= group_check;
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_mask <= '0;
      expected <= 1'b0;
      group_check_mask <= '0;
      lane_expected <= 1'b0;
      lane_check_mask <= '0;
    end else begin
      check_mask <= bist_req & {10{~bist_we}};
      expected <= bist_data;
      group_check_mask <= check_mask;
      lane_expected <= expected;
      lane_check_mask <= group_check_mask[3:0];
    end
  end

  // The byte compares follow the SRAMs' read data in every cycle, functional traffic included, so no enable
  // short of always covers them. They stay on the free clock. What the lane compares take on the first
  // edge after a read is never used, which the multicycle on their paths relies on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_groups <= '0;
      edge_groups <= '0;
      bank_groups <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int g = 0; g < 8; g++) begin
          lane_groups[i][g] <= |(lane_rdata[i][8*g +: 8] ^ {8{lane_expected}});
        end
        for (int g = 0; g < 6; g++) begin
          edge_groups[i][g] <= |(edge_rdata[i][8*g +: 8] ^ {8{expected}});
        end
      end
      for (int i = 0; i < 2; i++) begin
        for (int g = 0; g < 8; g++) begin
          bank_groups[i][g] <= |(bank_rdata[i][8*g +: 8] ^ {8{expected}});
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mismatch[i] = |lane_groups[i];
      mismatch[4 + i] = |edge_groups[i];
    end
    for (int i = 0; i < 2; i++) begin
      mismatch[8 + i] = |bank_groups[i];
    end
  end

  // result
  logic [9:0] failed;

  assign failed[3:0] = {4{lane_check}} & lane_check_mask & mismatch[3:0];
  assign failed[9:4] = {6{group_check}} & group_check_mask[9:4] & mismatch[9:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask <= '0;
      done <= 1'b0;
    end else begin
      if ((state == IDLE) & start) begin
        fail_mask <= '0;
        done <= 1'b0;
      end else begin
        fail_mask <= fail_mask | failed;
      end
      if ((state == LEAVE) & (wait_count == 5'd1)) begin
        done <= 1'b1;
      end
    end
  end

  assign pass = done & (fail_mask == '0);

  // next state of the run group, for the check only
  typedef struct packed {
    logic [9:0] req;
    logic [ADDR_BITS-1:0] addr;
    logic       data;
    logic       expected;
    logic [9:0] check_mask;
    logic [9:0] group_check_mask;
    logic       lane_expected;
    logic [3:0] lane_check_mask;
  } run_t;

  run_t run_next;
  run_t run_q;

  always_comb begin
    run_next.req = {10{march_access}} & (FULL_DEPTH | {10{address[ADDR_BITS-1:8] == '0}});
    run_next.addr = address;
    run_next.data = op_value;
    run_next.expected = bist_data;
    run_next.check_mask = bist_req & {10{~bist_we}};
    run_next.group_check_mask = check_mask;
    run_next.lane_expected = expected;
    run_next.lane_check_mask = group_check_mask[3:0];
  end

  assign run_q = '{req: bist_req, addr: bist_addr, data: bist_data, expected: expected, check_mask: check_mask,
                   group_check_mask: group_check_mask, lane_expected: lane_expected,
                   lane_check_mask: lane_check_mask};

  // Case equality, so that a register still unknown before the reset of a four-state run counts as held.
  always_ff @(posedge clk) begin
    run_held: assert (!rst_n || run_enable || run_next === run_q);
  end

endmodule
