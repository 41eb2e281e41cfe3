// ============================================================================
// qce_db_ingress.sv -- doorbell skid buffer and decode
// ============================================================================

module qce_db_ingress
  import qce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_open,
  input  logic             db_valid,
  output logic             db_ready,
  input  logic [DB_W-1:0]  db_data,
  output logic             write_valid,
  input  logic             write_ready,
  output logic [QID_W-1:0] write_qid,
  output logic             write_is_cq,
  output logic [PTR_W-1:0] write_value,
  output logic             range_event,
  output logic             value_event
);

  localparam int ITEM_W = 2 + QID_W + 1 + PTR_W;

  logic [15:0]       offset;
  logic [5:0]        function_number;
  logic [31:0]       value;
  logic              in_range;
  logic              value_fits;
  logic [ITEM_W-1:0] decoded;
  logic              skid_in_ready;
  logic              head_valid;
  logic              head_ready;
  logic [ITEM_W-1:0] head;
  logic              head_range_error;
  logic              head_value_error;

  // Decode at the pins
  assign value           = db_data[31:0];
  assign offset          = db_data[47:32];
  assign function_number = db_data[53:48];
  assign in_range        = (offset[15:8] == 8'h10) && (offset[1:0] == 2'b00);
  assign value_fits      = (value[31:PTR_W] == '0);

  assign decoded = {!in_range,
                    in_range && !value_fits,
                    function_number,
                    offset[7:3],
                    offset[2],
                    value[PTR_W-1:0]};

  // Pin skid buffer
  qce_skid #(
    .WIDTH (ITEM_W)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (db_valid && port_open),
    .in_ready  (skid_in_ready),
    .in_data   (decoded),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  assign db_ready = skid_in_ready && port_open;

  // Drop bad writes, pass the rest to the merge buffer
  assign head_range_error = head[ITEM_W-1];
  assign head_value_error = head[ITEM_W-2];
  assign write_qid        = head[PTR_W+1 +: QID_W];
  assign write_is_cq      = head[PTR_W];
  assign write_value      = head[PTR_W-1:0];

  assign write_valid = head_valid && !head_range_error && !head_value_error;
  assign head_ready  = write_ready || head_range_error || head_value_error;
  assign range_event = head_valid && head_range_error;
  assign value_event = head_valid && head_value_error;

endmodule
