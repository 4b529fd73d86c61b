// RGMII receive registers clocked through a DELAYG on RXC, to see how nextpnr packs and routes the delay.
module rgmii_delay_probe (
    input  wire       eth_rxc,
    input  wire       eth_rx_ctl,
    input  wire [3:0] eth_rxd,
    output reg        eth_tx_ctl
);

    wire       rxc_delayed;
    wire [9:0] samples;

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(12)) rxc_delay (.A(eth_rxc), .Z(rxc_delayed));

    IDDRX1F rx_ctl_in (.D(eth_rx_ctl), .SCLK(rxc_delayed), .RST(1'b0), .Q0(samples[0]), .Q1(samples[1]));

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : receive
            IDDRX1F rxd_in (.D(eth_rxd[bit_index]), .SCLK(rxc_delayed), .RST(1'b0), .Q0(samples[2 + 2 * bit_index]),
                            .Q1(samples[3 + 2 * bit_index]));
        end
    endgenerate

    always @(posedge rxc_delayed)
        eth_tx_ctl <= ^samples;

endmodule
