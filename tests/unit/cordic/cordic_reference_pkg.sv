// The pilot unit's vectoring CORDIC written out as plain integer steps, for the unit benches
package cordic_reference_pkg;

    function automatic logic [23:0] cordic_reference(input logic signed [11:0] i_value, input logic signed [11:0] q_value);
        int x;
        int y;
        int z;
        int x_next;
        int angle [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
        int scaled;
        x = int'(i_value) * 4;
        y = int'(q_value) * 4;
        z = 0;
        if (x < 0) begin
            x = -x;
            y = -y;
            z = 32768;
        end
        for (int i = 0; i < 14; i++) begin
            if (y >= 0) begin
                x_next = x + (y >>> i);
                y = y - (x >>> i);
                z = z + angle[i];
            end else begin
                x_next = x - (y >>> i);
                y = y + (x >>> i);
                z = z - angle[i];
            end
            x = x_next;
        end
        scaled = x >>> 7;
        if (scaled > 255) scaled = 255;
        return {z[15:0], scaled[7:0]};
    endfunction

endpackage
