// Shared parameters, field positions and codes of the lookup partition.
package urpf_pkg;

    // INTERFACES
    parameter int IF_COUNT = 256;
    localparam int IF_PER_PORT = IF_COUNT / 4;
    localparam int IF_INDEX_WIDTH = (IF_COUNT == 256) ? 6 : 5;

    // REQUEST WORD
    localparam int SOURCE_LSB = 0;
    localparam int IIF_LSB = 32;
    localparam int MODE_LSB = 40;
    localparam int HANDLE_LSB = 42;
    localparam int HANDLE_WIDTH = 20;

    // MODES
    localparam logic [1:0] MODE_STRICT = 2'd0;
    localparam logic [1:0] MODE_LOOSE = 2'd1;
    localparam logic [1:0] MODE_FEASIBLE = 2'd2;
    localparam logic [1:0] MODE_OFF = 2'd3;

    // ENTRY TYPES
    localparam logic [1:0] ENTRY_EMPTY = 2'd0;
    localparam logic [1:0] ENTRY_LEAF = 2'd1;
    localparam logic [1:0] ENTRY_POINTER = 2'd2;

    // PASS REASONS
    localparam logic [2:0] PASS_OFF = 3'd0;
    localparam logic [2:0] PASS_DISABLED = 3'd1;
    localparam logic [2:0] PASS_STRICT = 3'd2;
    localparam logic [2:0] PASS_LOOSE = 3'd3;
    localparam logic [2:0] PASS_FEASIBLE = 3'd4;
    localparam logic [2:0] PASS_NOT_CHECKED = 3'd5;

    // DROP REASONS
    localparam logic [2:0] DROP_NO_ROUTE = 3'd0;
    localparam logic [2:0] DROP_STRICT = 3'd1;
    localparam logic [2:0] DROP_FEASIBLE = 3'd2;
    localparam logic [2:0] DROP_FOREIGN = 3'd3;
    localparam logic [2:0] DROP_MALFORMED = 3'd4;

    // MACROS
    localparam int MACRO_LEVEL0 = 0;
    localparam int MACRO_ECMP = 9;
    localparam int MACRO_FEASIBLE = 10;
    localparam int MACRO_COUNT = 11;

    // PIPELINE SLOT
    typedef struct packed {
        logic                    valid;
        logic                    marker;  // commit travels with this slot
        logic [HANDLE_WIDTH-1:0] handle;
        logic [7:0]              iif;
        logic [1:0]              mode;
        logic                    decided; // verdict fixed, no further reads
        logic                    drop;
        logic [2:0]              reason;
        logic                    active;  // walk reads the next level
        logic [5:0]              set;
    } slot_t;

endpackage
