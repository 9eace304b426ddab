// ============================================================================
// csi_reference.sv
// Report reference model for the testbench
// ============================================================================

package csi_reference;

    // The functions are kept whole and their loops rolled, because Verilator
    // would otherwise expand the beam search at every call.
    localparam int COV_ENTRIES = 136;
    localparam int EIG_ENTRIES = 1216;
    localparam int SUBBANDS    = 19;

    // ------------------------------------------------------------------------
    // Twiddles
    // ------------------------------------------------------------------------

    function automatic longint twiddle_cos(input int k);
        longint value;
        case (k & 7)
            0: value = 1024;
            1: value = 946;
            2: value = 724;
            3: value = 392;
            4: value = 0;
            5: value = -392;
            6: value = -724;
            default: value = -946;
        endcase
        return ((k & 15) >= 8) ? -value : value;
    endfunction

    function automatic longint twiddle_sin(input int k);
        longint value;
        case (k & 7)
            0: value = 0;
            1: value = 392;
            2: value = 724;
            3: value = 946;
            4: value = 1024;
            5: value = 946;
            6: value = 724;
            default: value = 392;
        endcase
        return ((k & 15) >= 8) ? -value : value;
    endfunction

    function automatic longint entry_re(input logic [31:0] entry);
        return longint'($signed(entry[15:0]));
    endfunction

    function automatic longint entry_im(input logic [31:0] entry);
        return longint'($signed(entry[31:16]));
    endfunction

    // Real part of w_k times the entry
    function automatic longint rotate(input int k, input logic [31:0] entry);
        return twiddle_cos(k) * entry_re(entry) - twiddle_sin(k) * entry_im(entry);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration fields
    // ------------------------------------------------------------------------

    function automatic int config_beams(input logic [31:0] config_value);
        case (config_value[5:4])
            2'd0: return 2;
            2'd1: return 3;
            default: return 4;
        endcase
    endfunction

    function automatic int binomial(input int n, input int k);
        longint value;
        if (k < 0 || n < k) return 0;
        value = 1;
        /*verilator unroll_disable*/
        for (int step = 0; step < k; step++) begin
            value = value * (n - step) / (step + 1);
        end
        return int'(value);
    endfunction

    // ------------------------------------------------------------------------
    // Beam power of beam u in group g
    // ------------------------------------------------------------------------

    function automatic longint beam_power(input logic [31:0] cov [COV_ENTRIES], input int group, input int beam);
        /*verilator no_inline_task*/
        int m1;
        int m2;
        int entry;
        int k;
        longint term;
        longint sum;
        m1 = 4 * (beam % 4) + group / 4;
        m2 = 4 * (beam / 4) + group % 4;
        sum = 0;
        entry = 0;
        /*verilator unroll_disable*/
        for (int e = 0; e < 16; e++) begin
            /*verilator unroll_disable*/
            for (int f = e; f < 16; f++) begin
                k = (m1 * (f / 4 - e / 4) + m2 * (f % 4 - e % 4)) & 15;
                term = rotate(k, cov[entry]);
                sum += (e == f) ? term : 2 * term;
                entry++;
            end
        end
        return sum;
    endfunction

    // ------------------------------------------------------------------------
    // Projection rounding
    // ------------------------------------------------------------------------

    function automatic longint round_coefficient(input longint sum);
        longint value;
        value = (sum + 8192) >>> 14;
        if (value > 32767) value = 32767;
        if (value < -32768) value = -32768;
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Phase quantization
    // ------------------------------------------------------------------------

    function automatic int phase_8psk(input longint x, input longint y);
        longint ax;
        longint ay;
        ax = (x < 0) ? -x : x;
        ay = (y < 0) ? -y : y;
        if (32768 * ay <= 13573 * ax) return (x >= 0) ? 0 : 4;
        if (32768 * ax <= 13573 * ay) return (y > 0) ? 2 : 6;
        if (x > 0 && y > 0) return 1;
        if (x < 0 && y > 0) return 3;
        if (x < 0 && y < 0) return 5;
        return 7;
    endfunction

    function automatic int phase_qpsk(input longint x, input longint y);
        longint ax;
        longint ay;
        ax = (x < 0) ? -x : x;
        ay = (y < 0) ? -y : y;
        if (ay <= ax) return (x >= 0) ? 0 : 2;
        return (y > 0) ? 1 : 3;
    endfunction

    // ------------------------------------------------------------------------
    // Header flags only
    // ------------------------------------------------------------------------

    function automatic logic [1023:0] header_frame(input logic [31:0] config_value, input bit cov_found,
                                                   input bit eig_found);
        logic [1023:0] frame;
        frame = '0;
        frame[0] = cov_found && eig_found;
        frame[1] = !cov_found;
        frame[2] = !eig_found;
        frame[6:4] = config_value[2:0];
        frame[10:8] = 3'(config_beams(config_value));
        frame[12] = config_value[8];
        frame[13] = config_value[12];
        frame[14] = config_value[16];
        return frame;
    endfunction

    // ------------------------------------------------------------------------
    // Complete report frame
    // ------------------------------------------------------------------------

    function automatic logic [1023:0] report_frame(input logic [31:0] cov [COV_ENTRIES],
                                                   input logic [31:0] eig [EIG_ENTRIES],
                                                   input logic [31:0] config_value,
                                                   input bit cov_found, input bit eig_found);
        /*verilator no_inline_task*/
        logic [1023:0] frame;
        int beams;
        int layers;
        int coefficients;
        int amplitude_positions;
        longint power [16];
        longint metric;
        longint best_metric;
        int best_group;
        bit used [16];
        bit best_used [16];
        int pick;
        int chosen [4];
        int count;
        int q1;
        int q2;
        int m1;
        int m2;
        int phi;
        int beam;
        int index;
        longint sum_re;
        longint sum_im;
        longint coef_re [2][SUBBANDS][8];
        longint coef_im [2][SUBBANDS][8];
        longint wideband [2][8];
        int strongest [2];
        int k1 [2][8];
        int order [8];
        int position;
        logic [23:0] field;
        longint x;
        longint y;
        longint magnitude;
        longint strongest_magnitude;
        int k2;
        int phase;
        int slot;

        frame = header_frame(config_value, cov_found, eig_found);
        if (!(cov_found && eig_found)) return frame;

        beams = config_beams(config_value);
        layers = config_value[8] ? 2 : 1;
        coefficients = 2 * beams;
        amplitude_positions = (beams == 4) ? 6 : 4;

        // Group decision
        best_metric = 0;
        best_group = 0;
        /*verilator unroll_disable*/
        for (int u = 0; u < 16; u++) best_used[u] = 0;
        /*verilator unroll_disable*/
        for (int g = 0; g < 16; g++) begin
            /*verilator unroll_disable*/
            for (int u = 0; u < 16; u++) begin
                power[u] = beam_power(cov, g, u);
                used[u] = 0;
            end
            metric = 0;
            /*verilator unroll_disable*/
            for (int b = 0; b < beams; b++) begin
                pick = -1;
                /*verilator unroll_disable*/
                for (int u = 0; u < 16; u++) begin
                    if (!used[u] && (pick < 0 || power[u] > power[pick])) pick = u;
                end
                used[pick] = 1;
                metric += power[pick];
            end
            if (g == 0 || metric > best_metric) begin
                best_metric = metric;
                best_group = g;
                best_used = used;
            end
        end
        count = 0;
        /*verilator unroll_disable*/
        for (int u = 0; u < 16; u++) begin
            if (best_used[u]) begin
                chosen[count] = u;
                count++;
            end
        end
        q1 = best_group / 4;
        q2 = best_group % 4;
        frame[17:16] = 2'(q1);
        frame[19:18] = 2'(q2);
        index = 0;
        /*verilator unroll_disable*/
        for (int b = 0; b < beams; b++) index += binomial(15 - chosen[b], beams - b);
        frame[30:20] = 11'(index);

        // Projection and rounding
        /*verilator unroll_disable*/
        for (int r = 0; r < 2; r++) begin
            /*verilator unroll_disable*/
            for (int s = 0; s < SUBBANDS; s++) begin
                /*verilator unroll_disable*/
                for (int i = 0; i < 8; i++) begin
                    coef_re[r][s][i] = 0;
                    coef_im[r][s][i] = 0;
                end
                /*verilator unroll_disable*/
                for (int b = 0; b < beams; b++) begin
                    beam = chosen[b];
                    m1 = 4 * (beam % 4) + q1;
                    m2 = 4 * (beam / 4) + q2;
                    /*verilator unroll_disable*/
                    for (int pol = 0; pol < 2; pol++) begin
                        sum_re = 0;
                        sum_im = 0;
                        /*verilator unroll_disable*/
                        for (int e = 0; e < 16; e++) begin
                            phi = (m1 * (e / 4) + m2 * (e % 4)) & 15;
                            sum_re += rotate((-phi) & 15, eig[64 * s + 32 * r + 16 * pol + e]);
                            sum_im += rotate((-phi - 4) & 15, eig[64 * s + 32 * r + 16 * pol + e]);
                        end
                        coef_re[r][s][b + beams * pol] = round_coefficient(sum_re);
                        coef_im[r][s][b + beams * pol] = round_coefficient(sum_im);
                    end
                end
            end
        end

        // Wideband power, strongest coefficient and k1
        /*verilator unroll_disable*/
        for (int r = 0; r < layers; r++) begin
            strongest[r] = 0;
            /*verilator unroll_disable*/
            for (int i = 0; i < coefficients; i++) begin
                wideband[r][i] = 0;
                /*verilator unroll_disable*/
                for (int s = 0; s < SUBBANDS; s++) begin
                    wideband[r][i] += coef_re[r][s][i] * coef_re[r][s][i] + coef_im[r][s][i] * coef_im[r][s][i];
                end
                if (wideband[r][i] > wideband[r][strongest[r]]) strongest[r] = i;
            end
            /*verilator unroll_disable*/
            for (int i = 0; i < coefficients; i++) begin
                k1[r][i] = 0;
                /*verilator unroll_disable*/
                for (int n = 0; n < 7; n++) begin
                    if ((longint'(32768) << n) * wideband[r][i] >= 23170 * wideband[r][strongest[r]]) k1[r][i]++;
                end
            end
        end

        frame[34:32] = 3'(strongest[0]);
        /*verilator unroll_disable*/
        for (int i = 0; i < coefficients; i++) frame[64 + 3 * i +: 3] = 3'(k1[0][i]);
        if (layers == 2) begin
            frame[38:36] = 3'(strongest[1]);
            /*verilator unroll_disable*/
            for (int i = 0; i < coefficients; i++) frame[88 + 3 * i +: 3] = 3'(k1[1][i]);
        end

        // Subband fields in priority order
        /*verilator unroll_disable*/
        for (int r = 0; r < layers; r++) begin
            order[0] = strongest[r];
            position = 1;
            /*verilator unroll_disable*/
            for (int level = 7; level >= 0; level--) begin
                /*verilator unroll_disable*/
                for (int i = 0; i < coefficients; i++) begin
                    if (i != strongest[r] && k1[r][i] == level) begin
                        order[position] = i;
                        position++;
                    end
                end
            end
            /*verilator unroll_disable*/
            for (int s = 0; s < SUBBANDS; s++) begin
                field = '0;
                strongest_magnitude = coef_re[r][s][strongest[r]] * coef_re[r][s][strongest[r]]
                                    + coef_im[r][s][strongest[r]] * coef_im[r][s][strongest[r]];
                /*verilator unroll_disable*/
                for (slot = 0; slot < 7; slot++) begin
                    position = slot + 1;
                    if (position >= coefficients) continue;
                    index = order[position];
                    if (k1[r][index] == 0) continue;
                    x = coef_re[r][s][index] * coef_re[r][s][strongest[r]]
                      + coef_im[r][s][index] * coef_im[r][s][strongest[r]];
                    y = coef_im[r][s][index] * coef_re[r][s][strongest[r]]
                      - coef_re[r][s][index] * coef_im[r][s][strongest[r]];
                    if (config_value[16]) begin
                        if (position <= amplitude_positions - 1) begin
                            magnitude = coef_re[r][s][index] * coef_re[r][s][index]
                                      + coef_im[r][s][index] * coef_im[r][s][index];
                            k2 = ((longint'(32768) * magnitude) << (7 - k1[r][index]) >= 23170 * strongest_magnitude) ? 1 : 0;
                            phase = config_value[12] ? phase_8psk(x, y) : phase_qpsk(x, y);
                            field[4 * slot +: 4] = {1'(k2), 3'(phase)};
                        end else begin
                            phase = phase_qpsk(x, y);
                            if (slot < 5) field[4 * slot +: 4] = {1'b0, 3'(phase)};
                            else field[20 + 2 * (slot - 5) +: 2] = 2'(phase);
                        end
                    end else begin
                        phase = config_value[12] ? phase_8psk(x, y) : phase_qpsk(x, y);
                        field[3 * slot +: 3] = 3'(phase);
                    end
                end
                frame[112 + 48 * s + 24 * r +: 24] = field;
            end
        end
        return frame;
    endfunction

endpackage
