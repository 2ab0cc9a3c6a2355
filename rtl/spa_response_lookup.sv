// Tracker lookup and retire port shared by MEM_DATA headers and the completion buffer drain.
module spa_response_lookup (
  input  logic       clk,
  input  logic       rst,

  input  logic       mem_lookup_valid,
  input  logic [7:0] mem_lookup_tag,
  input  logic [7:0] drain_lookup_tag,
  output logic       mem_owner,           // this cycle's lookup belongs to a MEM_DATA
  output logic       mem_check,           // the MEM_DATA result is checked this cycle
  output logic       lookup_killed,       // the entry looked up is being retired already

  output logic [7:0] lookup_tag,
  input  logic       lookup_valid,
  input  logic [7:0] lookup_host_tag,
  input  logic       lookup_is_write,

  output logic       mem_result_valid,
  output logic [7:0] mem_result_host_tag,
  output logic       mem_result_is_write,
  output logic       mem_result_killed,

  input  logic       mem_retire,
  input  logic       drain_retire,
  input  logic [7:0] drain_retire_tag,
  output logic       retire_next_valid,
  output logic [7:0] retire_next_tag,
  output logic       retire_valid,
  output logic [7:0] retire_tag
);

  // PORT OWNER
  // A MEM_DATA header needs its host tag before its data slots go by, so it always takes the port.
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_owner <= 1'b0;
      mem_check <= 1'b0;
    end
    else begin
      mem_owner <= mem_lookup_valid;
      mem_check <= mem_owner;
    end
  end

  // The tracker reads lookup_tag every cycle, so it is reset to keep it known.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_tag <= 8'd0;
    end
    else begin
      lookup_tag <= mem_lookup_valid ? mem_lookup_tag : drain_lookup_tag;
    end
  end

  // RETIRE
  // The two requesters never retire in one cycle: the drain holds off while a MEM_DATA is checked.
  logic [7:0] mem_result_link_tag;

  assign retire_next_valid = mem_retire || drain_retire;
  assign retire_next_tag = mem_retire ? mem_result_link_tag : drain_retire_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= 1'b0;
    end
    else begin
      retire_valid <= retire_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_tag <= retire_next_tag;
  end

  // RETIRE SNOOP
  // The tracker clears an entry at the end of the retire cycle, and a retire chosen this cycle
  // shows only next cycle, so a lookup overlapping either must not see the entry as valid.
  assign lookup_killed = (retire_valid && retire_tag == lookup_tag)
                      || (mem_retire && mem_result_link_tag == lookup_tag)
                      || (drain_retire && drain_retire_tag == lookup_tag);

  // MEM_DATA RESULT
  always_ff @(posedge clk) begin
    if (mem_owner) begin
      mem_result_valid <= lookup_valid;
      mem_result_host_tag <= lookup_host_tag;
      mem_result_is_write <= lookup_is_write;
      mem_result_killed <= lookup_killed;
      mem_result_link_tag <= lookup_tag;
    end
  end

endmodule
