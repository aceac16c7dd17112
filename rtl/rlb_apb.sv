// ----------------------------------------------------------------------
// rlb_apb.sv   APB slave and request side of the handshake
// ----------------------------------------------------------------------

module rlb_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_index,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [23:0] ID_CODE = 24'h524C42;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    WAIT_ACK_HIGH
  } state_t;

  logic        presetn_sync;
  logic        ack_sync;
  state_t      state;
  logic        start;
  logic        in_map;
  logic        id_read;
  logic        id_high;
  logic [27:0] read_low;
  logic [7:0]  revision;

  // ----------------------------------------------------------------------
  // Reset and acknowledge synchronizers
  // ----------------------------------------------------------------------

  rlb_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (presetn_sync)
  );

  rlb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (ack),
    .q     (ack_sync)
  );

  // ----------------------------------------------------------------------
  // Revision of ID
  // ----------------------------------------------------------------------

  rlb_revision #(
    .VALUE (8'h23)
  ) u_revision (
    .revision (revision)
  );

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  // A transfer also starts from an access phase whose setup phase fell in
  // the reset synchronizer's release, so an access right after presetn is
  // not lost. The access phase being completed has pready high.
  assign start   = apb_psel & (~apb_penable | ~apb_pready);

  // Words 6 and 7 are holes in the map
  assign in_map  = (apb_paddr[11:6] == 6'd0) & (apb_paddr[5:3] != 3'b011);
  assign id_read = (apb_paddr[5:2] == 4'd0) & ~apb_pwrite;

  // ----------------------------------------------------------------------
  // Held request
  // ----------------------------------------------------------------------

  // These have no reset on purpose. The clk side may still sample them for
  // two of its cycles after presetn falls, so they must not change then.
  always_ff @(posedge pclk) begin
    if (state == IDLE && start) begin
      req_write <= apb_pwrite;
      req_index <= apb_paddr[5:2];
      req_wdata <= apb_pwdata;
    end
  end

  // ----------------------------------------------------------------------
  // Transfer control
  // ----------------------------------------------------------------------

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      state       <= IDLE;
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      id_high     <= 1'b0;
      read_low    <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (!in_map) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              id_high     <= 1'b0;
              read_low    <= '0;
            end else if (id_read) begin
              apb_pready <= 1'b1;
              id_high    <= 1'b1;
              read_low   <= {ID_CODE[19:0], revision};
            end else begin
              state <= WAIT_ACK_LOW;
            end
          end
        end

        WAIT_ACK_LOW: begin
          if (!ack_sync) begin
            req   <= 1'b1;
            state <= WAIT_ACK_HIGH;
          end
        end

        WAIT_ACK_HIGH: begin
          if (ack_sync) begin
            req        <= 1'b0;
            apb_pready <= 1'b1;
            id_high    <= 1'b0;
            read_low   <= ack_rdata[27:0];
            state      <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data. Bits 31:28 are zero in every register but ID, whose bits
  // 30 and 28 are set, so one register serves both.
  assign apb_prdata = {1'b0, id_high, 1'b0, id_high, read_low};

endmodule
