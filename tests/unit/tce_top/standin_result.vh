// Stand-in encoding, a mix of the block that keeps BC1 results 64 bits wide

function [127:0] standin_result;
    input [127:0] row0;
    input [127:0] row1;
    input [127:0] row2;
    input [127:0] row3;
    input         bc7;
    reg   [127:0] mix;
    begin
        mix = row0 ^ {row1[126:0], row1[127]} ^ {row2[125:0], row2[127:126]} ^ {row3[124:0], row3[127:125]};
        mix = mix + {64'h9E3779B97F4A7C15, 64'hC2B2AE3D27D4EB4F};
        standin_result = bc7 ? mix : {64'd0, mix[63:0] ^ mix[127:64]};
    end
endfunction
