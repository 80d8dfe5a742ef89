// SPI mode 0 target with a toggle handshake into the core register file
//
// The frame logic runs on sclk and is held in reset while cs_n is high, so every frame starts from bit 0.
// The command byte is followed by four write data bytes, or by a dummy byte and four read data bytes.
// A finished write, or a read command, flips a toggle that the core synchronizes and turns into a one-cycle
// reg_wr or reg_rd. The core captures the read data into a holding register during the dummy byte, and the
// SPI side loads it on the last dummy edge, because sclk runs only inside frames and cannot wait for an answer.
module spi_target (
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        clk_core,
  input  logic        ctl_rst_n,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam int LAST_COMMAND_BIT = 7;
  localparam int LAST_DUMMY_BIT = 15;
  localparam int LAST_WRITE_BIT = 39;
  localparam int LAST_READ_BIT = 47;
  localparam logic [5:0] FRAME_BITS = 6'd48;

  // frame reset
  logic frame_rst_n;

  logic frame_func_n;

  assign frame_func_n = rst_n & ~cs_n;

  reset_mux u_frame_reset_mux (
    .test_mode (test_mode),
    .rst_func_n(frame_func_n),
    .rst_n     (rst_n),
    .rst_out_n (frame_rst_n)
  );

  // frame logic on sclk
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic [30:0] shift_out;
  logic        frame_read;
  logic        command_edge;
  logic        write_edge;
  logic        load_edge;
  logic        shift_edge;
  logic        end_edge;
  logic [31:0] read_hold;

  assign command_edge = (bit_count == 6'(LAST_COMMAND_BIT));
  assign write_edge = (bit_count == 6'(LAST_WRITE_BIT)) & ~frame_read;
  assign load_edge = (bit_count == 6'(LAST_DUMMY_BIT)) & frame_read;
  assign shift_edge = (bit_count > 6'(LAST_DUMMY_BIT)) & (bit_count < 6'(LAST_READ_BIT)) & frame_read;
  assign end_edge = (bit_count == 6'(LAST_READ_BIT));

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      shift_out <= '0;
      frame_read <= 1'b0;
      miso <= 1'b0;
    end else begin
      if (bit_count != FRAME_BITS) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[29:0], mosi};

      if (command_edge) begin
        frame_read <= shift_in[6];
      end

      // read data out, MSB first
      if (load_edge) begin
        miso <= read_hold[31];
        shift_out <= read_hold[30:0];
      end else if (shift_edge) begin
        miso <= shift_out[30];
        shift_out <= {shift_out[29:0], 1'b0};
      end else if (end_edge) begin
        miso <= 1'b0;
      end
    end
  end

  // handshake toggles and holding registers, rst_n only
  logic [6:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        write_toggle;
  logic        read_toggle;

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_addr <= '0;
      hold_wdata <= '0;
      write_toggle <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      if (command_edge) begin
        hold_addr <= {shift_in[5:0], mosi};
        if (shift_in[6]) begin
          read_toggle <= ~read_toggle;
        end
      end
      if (write_edge) begin
        hold_wdata <= {shift_in, mosi};
        write_toggle <= ~write_toggle;
      end
    end
  end

  // toggle synchronizer
  logic [1:0] toggle_sync;

  sync_2ff #(.WIDTH(2)) u_toggle_sync (
    .clk  (clk_core),
    .rst_n(ctl_rst_n),
    .d    ({read_toggle, write_toggle}),
    .q    (toggle_sync)
  );

  // core side requests
  logic        write_seen;
  logic        read_seen;
  logic        read_capture;

  // hold_addr and hold_wdata are stable for the whole frame after the toggle flips, so the core samples them
  // directly once the synchronized toggle shows the change.
  always_ff @(posedge clk_core or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
      read_capture <= 1'b0;
      read_hold <= '0;
    end else begin
      write_seen <= toggle_sync[0];
      read_seen <= toggle_sync[1];
      reg_wr <= toggle_sync[0] ^ write_seen;
      reg_rd <= toggle_sync[1] ^ read_seen;
      if ((toggle_sync[0] ^ write_seen) | (toggle_sync[1] ^ read_seen)) begin
        reg_addr <= hold_addr;
        reg_wdata <= hold_wdata;
      end

      // read data capture
      read_capture <= reg_rd;
      if (read_capture) begin
        read_hold <= reg_rdata;
      end
    end
  end

endmodule
