// Configuration bus and tile setting formats shared by the top units.
package top_pkg;

    // BUS REGIONS
    localparam logic [1:0] REGION_LANE    = 2'd0;
    localparam logic [1:0] REGION_TILE    = 2'd1;
    localparam logic [1:0] REGION_CAPTURE = 2'd2;

    typedef struct packed {
        logic       write;
        logic [3:0] lane;
        logic [1:0] region;
        logic [5:0] address;
        logic [7:0] wdata;
    } bus_request_t;

    typedef struct packed {
        logic [3:0] rate;
        logic [4:0] freeze;
        logic [5:0] floor_target;
        logic [5:0] floor_main;
    } tile_settings_t;

    localparam tile_settings_t SETTINGS_RESET = '{
        rate:         4'd0,
        freeze:       5'h1F,
        floor_target: 6'd2,
        floor_main:   6'd8
    };

endpackage
