// Class map of one port

module spb_class_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        map_we,
  input  logic        default_we,
  input  logic [23:0] cfg_data,
  input  logic [15:0] ether_type,
  input  logic [2:0]  pcp,
  output logic [2:0]  default_class,
  output logic [2:0]  beat_class
);

  import spb_pkg::*;

  logic [23:0] class_map;
  logic        vlan_tagged;

  // configuration writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_map <= CLASS_MAP_RESET;
      default_class <= 3'd0;
    end else begin
      if (map_we) begin
        class_map <= cfg_data;
      end
      if (default_we) begin
        default_class <= cfg_data[2:0];
      end
    end
  end

  // look up the class from bytes 12 to 14
  assign vlan_tagged = (ether_type == 16'h0081);
  assign beat_class = vlan_tagged ? class_map[3*pcp +: 3] : default_class;

endmodule
