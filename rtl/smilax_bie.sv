// BIER ingress imposition engine with two pipes, pipe B on the switched supply.
module smilax_bie #(
  parameter int LANES = 2,
  parameter int SCAN_AO = 12,          // always-on core chains
  parameter int SCAN_B = 11            // pipe-B chains
) (
  // CLOCKS AND RESETS
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hclk,
  input  logic                     hresetn,

  // TEST
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic                     mbist_mode,
  input  logic                     test_b_open,
  input  logic [SCAN_AO-1:0]       scan_ao_in,
  output logic [SCAN_AO-1:0]       scan_ao_out,
  input  logic [SCAN_B-1:0]        scan_b_in,
  output logic [SCAN_B-1:0]        scan_b_out,
  input  logic                     scan_h_in,
  output logic                     scan_h_out,

  // PIPE A DESCRIPTORS
  input  logic                     desc_a_valid,
  output logic                     desc_a_ready,
  input  logic [10:0]              desc_a_flow,
  input  logic [19:0]              desc_a_entropy,
  input  logic [7:0]               desc_a_ttl,
  input  logic [2:0]               desc_a_tc,
  input  logic [31:0]              desc_a_handle,

  // PIPE B DESCRIPTORS
  input  logic                     desc_b_valid,
  output logic                     desc_b_ready,
  input  logic [10:0]              desc_b_flow,
  input  logic [19:0]              desc_b_entropy,
  input  logic [7:0]               desc_b_ttl,
  input  logic [2:0]               desc_b_tc,
  input  logic [31:0]              desc_b_handle,

  // COPIES
  output logic [LANES-1:0]         copy_a_valid,
  input  logic [LANES-1:0]         copy_a_ready,
  output logic [LANES*384-1:0]     copy_a_data,
  output logic [LANES-1:0]         copy_b_valid,
  input  logic [LANES-1:0]         copy_b_ready,
  output logic [LANES*384-1:0]     copy_b_data,

  // AHB-LITE
  input  logic                     hsel,
  input  logic [17:0]              haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic [2:0]               hburst,
  input  logic [3:0]               hprot,
  input  logic [31:0]              hwdata,
  input  logic                     hready,
  output logic                     hreadyout,
  output logic [31:0]              hrdata,
  output logic                     hresp
);

  import bie_pkg::*;

  localparam int RAMS = 3 + LANES;
  localparam int B_OUTPUTS = 1 + LANES + LANES * COPY_BITS + 1 + 32 + 1 + 1 + LANES + 2 + RAMS;

  // RESETS
  logic core_rst_n;
  logic ahb_rst_n;

  bie_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(core_rst_n)
  );

  bie_reset_sync u_ahb_reset (
    .clk      (hclk),
    .rst_in_n (hresetn),
    .rst_out_n(ahb_rst_n)
  );

  // AHB SLAVE AND BRIDGE
  logic        xfer_start;
  logic        xfer_write;
  logic [17:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_done;
  logic [31:0] xfer_rdata;
  logic        xfer_error;

  bie_ahb_slave u_ahb (
    .hclk      (hclk),
    .rst_n     (ahb_rst_n),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .xfer_start(xfer_start),
    .xfer_write(xfer_write),
    .xfer_addr (xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_done (xfer_done),
    .xfer_rdata(xfer_rdata),
    .xfer_error(xfer_error)
  );

  logic        reg_valid;
  logic        reg_write;
  logic [17:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  bie_reg_bridge u_bridge (
    .hclk      (hclk),
    .hrst_n    (ahb_rst_n),
    .xfer_start(xfer_start),
    .xfer_write(xfer_write),
    .xfer_addr (xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_done (xfer_done),
    .xfer_rdata(xfer_rdata),
    .xfer_error(xfer_error),
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cmd_valid (reg_valid),
    .cmd_write (reg_write),
    .cmd_addr  (reg_addr),
    .cmd_wdata (reg_wdata),
    .rsp_valid (reg_done),
    .rsp_rdata (reg_rdata),
    .rsp_error (reg_error)
  );

  // REGISTERS
  logic [1:0]         pipe_cmd_valid;
  logic               pipe_cmd_write;
  logic [15:0]        pipe_cmd_addr;
  logic [255:0]       pipe_cmd_wdata;
  logic [1:0]         pipe_rsp_valid;
  logic [1:0][31:0]   pipe_rsp_rdata;
  logic [1:0]         pipe_rsp_error;
  logic [1:0]         pipe_enable;
  logic [1:0]         bist_start;
  logic [1:0]         bist_done;
  logic [1:0]         bist_pass;
  logic [1:0][RAMS-1:0] bist_fail;
  logic               power_on_req;
  logic               power_force;
  logic               b_on;
  logic [3:0]         power_state;

  // PIPE-B SIGNALS, BEFORE AND AFTER THE CLAMPS
  logic                    b_desc_ready;
  logic [LANES-1:0]        b_copy_valid;
  logic [LANES*384-1:0]    b_copy_data;
  logic                    b_rsp_valid;
  logic [31:0]             b_rsp_rdata;
  logic                    b_rsp_error;
  logic                    b_idle;
  logic [LANES-1:0]        b_force_drop;
  logic                    b_bist_done;
  logic                    b_bist_pass;
  logic [RAMS-1:0]         b_bist_fail;
  logic [SCAN_B-1:0]       b_scan_tail;

  logic                    iso_desc_ready;
  logic [LANES-1:0]        iso_copy_valid;
  logic [LANES*384-1:0]    iso_copy_data;
  logic                    iso_rsp_valid;
  logic [31:0]             iso_rsp_rdata;
  logic                    iso_rsp_error;
  logic                    iso_idle;
  logic [LANES-1:0]        iso_force_drop;
  logic                    iso_bist_done;
  logic                    iso_bist_pass;
  logic [RAMS-1:0]         iso_bist_fail;

  bie_regs #(.LANES(LANES)) u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mbist_mode    (mbist_mode),
    .cmd_valid     (reg_valid),
    .cmd_write     (reg_write),
    .cmd_addr      (reg_addr),
    .cmd_wdata     (reg_wdata),
    .rsp_valid     (reg_done),
    .rsp_rdata     (reg_rdata),
    .rsp_error     (reg_error),
    .pipe_cmd_valid(pipe_cmd_valid),
    .pipe_cmd_write(pipe_cmd_write),
    .pipe_cmd_addr (pipe_cmd_addr),
    .pipe_cmd_wdata(pipe_cmd_wdata),
    .pipe_rsp_valid(pipe_rsp_valid),
    .pipe_rsp_rdata(pipe_rsp_rdata),
    .pipe_rsp_error(pipe_rsp_error),
    .pipe_enable   (pipe_enable),
    .power_on_req  (power_on_req),
    .power_force   (power_force),
    .power_state   (power_state),
    .b_on          (b_on),
    .b_force_drop  (iso_force_drop),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_fail     (bist_fail)
  );

  // PIPE-B POWER CONTROL
  logic b_clk;
  logic b_rst_n;
  logic b_force;
  logic clamp_open;
  logic scan_open;

  bie_power_ctrl u_power (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .test_b_open(test_b_open),
    .on_req     (power_on_req),
    .force_req  (power_force),
    .b_idle     (iso_idle),
    .b_on       (b_on),
    .state      (power_state),
    .clamp_open (clamp_open),
    .scan_open  (scan_open),
    .b_rst_n    (b_rst_n),
    .b_force    (b_force),
    .b_clk      (b_clk)
  );

  // PIPE A
  logic [SCAN_AO-1:0] a_scan_tail;

  bie_pipe #(.LANES(LANES)) u_pipe_a (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .enable     (pipe_enable[0]),
    .force_drain(1'b0),
    .mbist_mode (mbist_mode),
    .desc_valid (desc_a_valid),
    .desc_ready (desc_a_ready),
    .desc       ({desc_a_flow, desc_a_entropy, desc_a_ttl, desc_a_tc, desc_a_handle}),
    .copy_valid (copy_a_valid),
    .copy_ready (copy_a_ready),
    .copy_data  (copy_a_data),
    .cmd_valid  (pipe_cmd_valid[0]),
    .cmd_write  (pipe_cmd_write),
    .cmd_addr   (pipe_cmd_addr),
    .cmd_wdata  (pipe_cmd_wdata),
    .rsp_valid  (pipe_rsp_valid[0]),
    .rsp_rdata  (pipe_rsp_rdata[0]),
    .rsp_error  (pipe_rsp_error[0]),
    .idle       (),
    .force_drop (),
    .bist_start (bist_start[0]),
    .bist_done  (bist_done[0]),
    .bist_pass  (bist_pass[0]),
    .bist_fail  (bist_fail[0])
  );

  // PIPE B
  bie_pipe #(.LANES(LANES)) u_pipe_b (
    .clk        (b_clk),
    .rst_n      (b_rst_n),
    .enable     (pipe_enable[1]),
    .force_drain(b_force),
    .mbist_mode (mbist_mode),
    .desc_valid (desc_b_valid),
    .desc_ready (b_desc_ready),
    .desc       ({desc_b_flow, desc_b_entropy, desc_b_ttl, desc_b_tc, desc_b_handle}),
    .copy_valid (b_copy_valid),
    .copy_ready (copy_b_ready),
    .copy_data  (b_copy_data),
    .cmd_valid  (pipe_cmd_valid[1]),
    .cmd_write  (pipe_cmd_write),
    .cmd_addr   (pipe_cmd_addr),
    .cmd_wdata  (pipe_cmd_wdata),
    .rsp_valid  (b_rsp_valid),
    .rsp_rdata  (b_rsp_rdata),
    .rsp_error  (b_rsp_error),
    .idle       (b_idle),
    .force_drop (b_force_drop),
    .bist_start (bist_start[1]),
    .bist_done  (b_bist_done),
    .bist_pass  (b_bist_pass),
    .bist_fail  (b_bist_fail)
  );

  // PIPE-B CLAMPS
  // Every pipe-B output passes one AND cell on VDD, closed while pipe B is off.
  // The scan outputs have their own enable, which test_b_open can raise in test mode.
  bie_iso #(.WIDTH(B_OUTPUTS), .SCAN_WIDTH(SCAN_B)) u_iso_b (
    .enable     (clamp_open),
    .scan_enable(scan_open),
    .data_in    ({b_desc_ready, b_copy_valid, b_copy_data, b_rsp_valid, b_rsp_rdata, b_rsp_error,
                  b_idle, b_force_drop, b_bist_done, b_bist_pass, b_bist_fail}),
    .data_out   ({iso_desc_ready, iso_copy_valid, iso_copy_data, iso_rsp_valid, iso_rsp_rdata, iso_rsp_error,
                  iso_idle, iso_force_drop, iso_bist_done, iso_bist_pass, iso_bist_fail}),
    .scan_in    (b_scan_tail),
    .scan_out   (scan_b_out)
  );

  assign desc_b_ready = iso_desc_ready;
  assign copy_b_valid = iso_copy_valid;
  assign copy_b_data = iso_copy_data;
  assign pipe_rsp_valid[1] = iso_rsp_valid;
  assign pipe_rsp_rdata[1] = iso_rsp_rdata;
  assign pipe_rsp_error[1] = iso_rsp_error;
  assign bist_done[1] = iso_bist_done;
  assign bist_pass[1] = iso_bist_pass;
  assign bist_fail[1] = iso_bist_fail;

  // SCAN PORTS
  // Chains are stitched in the layout, so the RTL holds the chain tails low. Every chain leaves
  // through a kit AND cell that only test_mode opens, so that no scan output shows an unreset
  // flop in functional mode; the pipe-B chains leave through their clamps, opened likewise.
  logic h_scan_tail;

  assign a_scan_tail = '0;
  assign b_scan_tail = '0;
  assign h_scan_tail = 1'b0;

  for (genvar i = 0; i < SCAN_AO; i++) begin : g_scan_ao
    bie_iso_and u_clamp (
      .data    (a_scan_tail[i]),
      .enable  (test_mode),
      .data_out(scan_ao_out[i])
    );
  end

  for (genvar i = 0; i < 1; i++) begin : g_scan_h
    bie_iso_and u_clamp (
      .data    (h_scan_tail),
      .enable  (test_mode),
      .data_out(scan_h_out)
    );
  end

endmodule
