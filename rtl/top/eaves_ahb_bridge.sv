// AHB-Lite slave with a toggle handshake into the core domain.
// Every word transfer is held in fabric registers while a request toggle
// crosses to the core, which issues one register access and answers with an
// acknowledge toggle carrying the read data and the error flag back. Transfers
// that cannot cross (wrong size, unaligned, core in reset) get ERROR at once.
// A reset of one domain reaches the other as a notice, which clears that
// side's half of the handshake at its own clock edges and stays up until it
// has, so no access is repeated or invented whatever the other clock does.
module eaves_ahb_bridge (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        clk_core,
  input  logic        core_reset_n,
  output logic        register_request,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_done,
  input  logic        register_error,
  input  logic [31:0] register_read_data
);

  typedef enum logic [2:0] {
    FABRIC_READY,
    FABRIC_ISSUE,
    FABRIC_WAIT,
    FABRIC_ERROR_FIRST,
    FABRIC_ERROR_SECOND
  } fabric_state_t;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // reset notices each way
  logic fabric_waiting;
  logic fabric_clear;
  logic core_waiting;
  logic core_clear;

  eaves_reset_notice u_fabric_notice (
    .source_clk     (ahb_hclk),
    .source_reset_n (ahb_hresetn),
    .source_waiting (fabric_waiting),
    .target_clk     (clk_core),
    .target_reset_n (core_reset_n),
    .target_clear   (fabric_clear)
  );

  eaves_reset_notice u_core_notice (
    .source_clk     (clk_core),
    .source_reset_n (core_reset_n),
    .source_waiting (core_waiting),
    .target_clk     (ahb_hclk),
    .target_reset_n (ahb_hresetn),
    .target_clear   (core_clear)
  );

  // Fabric domain

  fabric_state_t fabric_state;
  logic          request_toggle;
  logic          acknowledge_sync;
  logic          acknowledge_delayed;
  logic          acknowledge_toggle;
  logic          requested_write;
  logic [15:0]   requested_address;
  logic          fabric_write;
  logic [15:0]   fabric_address;
  logic [31:0]   fabric_write_data;
  logic          core_error;
  logic [31:0]   core_read_data;
  logic          transfer_valid;
  logic          transfer_legal;
  logic          accepting;
  logic          issuing;
  logic          pending;

  eaves_synchronizer u_acknowledge_sync (
    .clk      (ahb_hclk),
    .reset_n  (ahb_hresetn),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // Each toggle takes one register more than a reset notice, so a reset
  // that moves a toggle and raises its notice together is always seen as
  // the notice first.
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      acknowledge_delayed <= 1'b0;
    end else begin
      acknowledge_delayed <= acknowledge_sync;
    end
  end

  assign pending = request_toggle ^ acknowledge_delayed;

  // address phase
  assign accepting      = (fabric_state == FABRIC_READY) || (fabric_state == FABRIC_ERROR_SECOND);
  assign transfer_valid = accepting && ahb_hready && ahb_hsel && ((ahb_htrans == HTRANS_NONSEQ) || (ahb_htrans == HTRANS_SEQ));
  assign transfer_legal = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00) && !core_clear;

  // After a fabric reset a transfer waits in FABRIC_ISSUE until the core has
  // cleared its side, so the new request cannot meet a stale one there.
  assign issuing = (fabric_state == FABRIC_ISSUE) && !fabric_waiting && !core_clear;

  // slave state and response
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      fabric_state  <= FABRIC_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      case (fabric_state)
        FABRIC_READY,
        FABRIC_ERROR_SECOND: begin
          if (transfer_valid && transfer_legal) begin
            fabric_state  <= FABRIC_ISSUE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
          end else if (transfer_valid) begin
            fabric_state  <= FABRIC_ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else begin
            fabric_state  <= FABRIC_READY;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end

        FABRIC_ISSUE: begin
          if (core_clear) begin
            fabric_state <= FABRIC_ERROR_FIRST;
            ahb_hresp    <= 1'b1;
          end else if (!fabric_waiting) begin
            fabric_state <= FABRIC_WAIT;
          end
        end

        // A core reset clears the handshake, so it is checked before the
        // acknowledge to avoid reporting a dropped access as done.
        FABRIC_WAIT: begin
          if (core_clear || (!pending && core_error)) begin
            fabric_state <= FABRIC_ERROR_FIRST;
            ahb_hresp    <= 1'b1;
          end else if (!pending) begin
            fabric_state  <= FABRIC_READY;
            ahb_hreadyout <= 1'b1;
          end
        end

        FABRIC_ERROR_FIRST: begin
          fabric_state  <= FABRIC_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          fabric_state  <= FABRIC_READY;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

  // address phase taken
  always_ff @(posedge ahb_hclk) begin
    if (transfer_valid && transfer_legal) begin
      requested_address <= ahb_haddr;
      requested_write   <= ahb_hwrite;
    end
  end

  // Transfer held for the core. It is loaded only as the request toggles,
  // because a core that was cut off by a fabric reset may still take these
  // registers until it has cleared.
  always_ff @(posedge ahb_hclk) begin
    if (issuing) begin
      fabric_address    <= requested_address;
      fabric_write      <= requested_write;
      fabric_write_data <= ahb_hwdata;
    end
  end

  // request toggle
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      request_toggle <= 1'b0;
    end else if (core_clear) begin
      request_toggle <= 1'b0;
    end else if (issuing) begin
      request_toggle <= !request_toggle;
    end
  end

  // read data, valid in the cycle that completes an OKAY read
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (fabric_state == FABRIC_WAIT && !core_clear && !pending && !core_error && !fabric_write) begin
      ahb_hrdata <= core_read_data;
    end else begin
      ahb_hrdata <= '0;
    end
  end

  // Core domain

  logic request_sync;
  logic request_delayed;
  logic request_seen;
  logic access_open;
  logic acknowledge_owed;
  logic new_request;

  eaves_synchronizer u_request_sync (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_delayed <= 1'b0;
    end else begin
      request_delayed <= request_sync;
    end
  end

  // An access that a fabric reset cut off still runs to its register_done,
  // so a new request waits for it and its acknowledge is dropped.
  assign new_request = (request_delayed ^ request_seen) && !access_open && !fabric_clear && !core_waiting;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_open <= 1'b0;
    end else if (new_request) begin
      access_open <= 1'b1;
    end else if (register_done) begin
      access_open <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_seen       <= 1'b0;
      acknowledge_owed   <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (fabric_clear) begin
      request_seen       <= 1'b0;
      acknowledge_owed   <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      if (new_request) begin
        request_seen     <= request_delayed;
        acknowledge_owed <= 1'b1;
      end else if (register_done && access_open && acknowledge_owed) begin
        acknowledge_owed   <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // A fabric reset must not cut the request pulse once access_open is set,
  // or the register file never answers and the bridge hangs.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      register_request <= 1'b0;
    end else begin
      register_request <= new_request;
    end
  end

  // access held for the register file
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      register_write <= 1'b0;
    end else if (new_request) begin
      register_write <= fabric_write;
    end
  end

  always_ff @(posedge clk_core) begin
    if (new_request) begin
      register_address    <= fabric_address;
      register_write_data <= fabric_write_data;
    end
  end

  // response held for the fabric
  always_ff @(posedge clk_core) begin
    if (register_done && access_open && acknowledge_owed) begin
      core_error     <= register_error;
      core_read_data <= register_read_data;
    end
  end

  // The core takes no request twice and none that the fabric has not
  // issued, and the fabric ends a transfer on the core's answer only once the
  // core has answered that transfer's request. A request issued before a
  // fabric reset may still be taken until the core clears its side. Checks
  // start after each reset has been held for three edges of its clock.
`ifndef SYNTHESIS
  logic [2:0]  fabric_reset_history = 3'b111;
  logic [2:0]  core_reset_history = 3'b111;
  logic        fabric_checks_armed = 1'b0;
  logic        core_checks_armed = 1'b0;
  int unsigned issued_serial = 0;
  int unsigned taken_serial = 0;
  int unsigned answered_serial = 0;

  always @(posedge ahb_hclk) begin
    fabric_reset_history <= {fabric_reset_history[1:0], ahb_hresetn};
    if (fabric_reset_history == 3'b000)
      fabric_checks_armed <= 1'b1;
    if (ahb_hresetn && issuing)
      issued_serial <= issued_serial + 1;
  end

  always @(posedge clk_core) begin
    core_reset_history <= {core_reset_history[1:0], core_reset_n};
    if (core_reset_history == 3'b000)
      core_checks_armed <= 1'b1;
    if (!core_reset_n || fabric_clear)
      taken_serial <= issued_serial;
    else if (new_request)
      taken_serial <= issued_serial;
    if (core_reset_n && !fabric_clear && register_done && access_open && acknowledge_owed)
      answered_serial <= taken_serial;
  end

  assert property (@(posedge clk_core) disable iff (!core_reset_n || !core_checks_armed)
    new_request |-> issued_serial > taken_serial);
  assert property (@(posedge ahb_hclk) disable iff (!ahb_hresetn || !fabric_checks_armed)
    (fabric_state == FABRIC_WAIT) && !core_clear && !pending |-> answered_serial == issued_serial);
`endif

endmodule
