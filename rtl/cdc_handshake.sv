// Four-phase request and acknowledge between two asynchronous clock domains.
module cdc_handshake #(
    parameter int REQUEST_WIDTH  = 1,
    parameter int RESPONSE_WIDTH = 1
) (
    // SOURCE SIDE
    input  logic                      source_clk,
    input  logic                      source_rst_n,
    input  logic                      source_start,      // only while source_ready
    input  logic [REQUEST_WIDTH-1:0]  source_request,
    output logic                      source_ready,
    output logic                      source_peer_ready, // destination out of reset, as seen here
    output logic                      source_done,       // handshake ended, response valid
    output logic                      source_abort,      // handshake ended by a destination reset
    output logic [RESPONSE_WIDTH-1:0] source_response,

    // DESTINATION SIDE
    input  logic                      destination_clk,
    input  logic                      destination_rst_n,
    output logic                      destination_request,
    output logic                      destination_active, // from the request until the response
    output logic [REQUEST_WIDTH-1:0]  destination_data,   // stable while destination_active
    input  logic                      destination_respond,
    input  logic [RESPONSE_WIDTH-1:0] destination_response
);

    logic                      request_flag;
    logic                      releasing;
    logic                      acknowledge_seen;
    logic [REQUEST_WIDTH-1:0]  request_hold;
    logic                      request_seen;
    logic                      serving;
    logic                      acknowledge_flag;
    logic [RESPONSE_WIDTH-1:0] response_hold;

    // SOURCE: HELD REQUEST
    // Follows the request while idle and freezes for the whole handshake. Its load enable is the single flop
    // hold_open, which the source reset clears, so a reset asserted at any time, with any skew between the
    // flops it reaches, cannot open the hold in mid-handshake. The hold has no reset and stays frozen through
    // a source reset, so a reset in mid-handshake cannot change what the destination reads.
    logic hold_open;

    always_ff @(posedge source_clk) begin
        if (hold_open) begin
            request_hold <= source_request;
        end
    end

    // SOURCE: SYNCHRONIZERS
    // Both reset to one, so after a source reset nothing starts until the destination is seen idle.
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (source_clk),
        .rst_n (source_rst_n),
        .d     (acknowledge_flag),
        .q     (acknowledge_seen)
    );

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_peer_sync (
        .clk   (source_clk),
        .rst_n (source_rst_n),
        .d     (destination_rst_n),
        .q     (source_peer_ready)
    );

    // SOURCE: CONTROL
    // idle_seen is what source_ready was before the hold had a flop of its own. hold_open is set one cycle
    // ahead of source_ready: at source_done in a handshake's last cycle, and otherwise in the cycle after
    // idle_seen rises (after a source reset or an abort). It clears at source_start.
    logic idle_seen;

    assign idle_seen    = !request_flag && !releasing && !acknowledge_seen && source_peer_ready;
    assign source_ready = hold_open && idle_seen;
    assign source_abort = (request_flag || releasing) && !source_peer_ready;
    assign source_done  = releasing && !acknowledge_seen && source_peer_ready;

    logic response_take;

    assign response_take = request_flag && acknowledge_seen && source_peer_ready;

    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            request_flag <= 1'b0;
            releasing    <= 1'b0;
        end else if (source_abort) begin
            request_flag <= 1'b0;
            releasing    <= 1'b0;
        end else if (source_start) begin
            request_flag <= 1'b1;
        end else if (response_take) begin
            request_flag <= 1'b0;
            releasing    <= 1'b1;
        end else if (source_done) begin
            releasing <= 1'b0;
        end
    end

    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            hold_open <= 1'b0;
        end else begin
            hold_open <= (idle_seen && !source_start) || source_done;
        end
    end

    // The destination holds its response from the acknowledge until it sees the request fall
    always_ff @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            source_response <= '0;
        end else if (response_take) begin
            source_response <= response_hold;
        end
    end

    // DESTINATION: SYNCHRONIZER
    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (destination_clk),
        .rst_n (destination_rst_n),
        .d     (request_flag),
        .q     (request_seen)
    );

    // DESTINATION: CONTROL
    assign destination_request = request_seen && !serving && !acknowledge_flag;
    assign destination_active  = request_seen && !acknowledge_flag;
    assign destination_data    = request_hold;

    logic response_load;

    assign response_load = destination_respond && (destination_request || serving);

    always_ff @(posedge destination_clk or negedge destination_rst_n) begin
        if (!destination_rst_n) begin
            serving          <= 1'b0;
            acknowledge_flag <= 1'b0;
        end else if (response_load) begin
            serving          <= 1'b0;
            acknowledge_flag <= 1'b1;
        end else if (destination_request) begin
            serving <= 1'b1;
        end else if (acknowledge_flag && !request_seen) begin
            acknowledge_flag <= 1'b0;
        end
    end

    // DESTINATION: RESPONSE
    // No reset, and the load enable is low while the destination is in reset.
    always_ff @(posedge destination_clk) begin
        if (response_load) begin
            response_hold <= destination_response;
        end
    end

endmodule
