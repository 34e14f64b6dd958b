// EM constant tables

package quad_em_pkg;

  // Look up 65536 / (1 + (2i + 1) / 128)
  function automatic logic [15:0] rt(input logic [5:0] index);
    case (index)
      6'd0:  return 16'd65028;
      6'd1:  return 16'd64035;
      6'd2:  return 16'd63072;
      6'd3:  return 16'd62138;
      6'd4:  return 16'd61231;
      6'd5:  return 16'd60350;
      6'd6:  return 16'd59494;
      6'd7:  return 16'd58662;
      6'd8:  return 16'd57852;
      6'd9:  return 16'd57065;
      6'd10: return 16'd56299;
      6'd11: return 16'd55554;
      6'd12: return 16'd54828;
      6'd13: return 16'd54120;
      6'd14: return 16'd53431;
      6'd15: return 16'd52759;
      6'd16: return 16'd52103;
      6'd17: return 16'd51464;
      6'd18: return 16'd50840;
      6'd19: return 16'd50231;
      6'd20: return 16'd49637;
      6'd21: return 16'd49056;
      6'd22: return 16'd48489;
      6'd23: return 16'd47935;
      6'd24: return 16'd47393;
      6'd25: return 16'd46864;
      6'd26: return 16'd46346;
      6'd27: return 16'd45839;
      6'd28: return 16'd45344;
      6'd29: return 16'd44859;
      6'd30: return 16'd44384;
      6'd31: return 16'd43919;
      6'd32: return 16'd43464;
      6'd33: return 16'd43019;
      6'd34: return 16'd42582;
      6'd35: return 16'd42154;
      6'd36: return 16'd41734;
      6'd37: return 16'd41323;
      6'd38: return 16'd40920;
      6'd39: return 16'd40525;
      6'd40: return 16'd40137;
      6'd41: return 16'd39756;
      6'd42: return 16'd39383;
      6'd43: return 16'd39017;
      6'd44: return 16'd38657;
      6'd45: return 16'd38304;
      6'd46: return 16'd37958;
      6'd47: return 16'd37617;
      6'd48: return 16'd37283;
      6'd49: return 16'd36954;
      6'd50: return 16'd36631;
      6'd51: return 16'd36314;
      6'd52: return 16'd36003;
      6'd53: return 16'd35696;
      6'd54: return 16'd35395;
      6'd55: return 16'd35099;
      6'd56: return 16'd34808;
      6'd57: return 16'd34521;
      6'd58: return 16'd34239;
      6'd59: return 16'd33962;
      6'd60: return 16'd33689;
      6'd61: return 16'd33421;
      6'd62: return 16'd33157;
      6'd63: return 16'd32897;
    endcase
  endfunction

  // Look up 65536 / (count + 1)
  function automatic logic [16:0] inv(input logic [5:0] count);
    case (count)
      6'd0:  return 17'd65536;
      6'd1:  return 17'd32768;
      6'd2:  return 17'd21845;
      6'd3:  return 17'd16384;
      6'd4:  return 17'd13107;
      6'd5:  return 17'd10923;
      6'd6:  return 17'd9362;
      6'd7:  return 17'd8192;
      6'd8:  return 17'd7282;
      6'd9:  return 17'd6554;
      6'd10: return 17'd5958;
      6'd11: return 17'd5461;
      6'd12: return 17'd5041;
      6'd13: return 17'd4681;
      6'd14: return 17'd4369;
      6'd15: return 17'd4096;
      6'd16: return 17'd3855;
      6'd17: return 17'd3641;
      6'd18: return 17'd3449;
      6'd19: return 17'd3277;
      6'd20: return 17'd3121;
      6'd21: return 17'd2979;
      6'd22: return 17'd2849;
      6'd23: return 17'd2731;
      6'd24: return 17'd2621;
      6'd25: return 17'd2521;
      6'd26: return 17'd2427;
      6'd27: return 17'd2341;
      6'd28: return 17'd2260;
      6'd29: return 17'd2185;
      6'd30: return 17'd2114;
      6'd31: return 17'd2048;
      6'd32: return 17'd1986;
      6'd33: return 17'd1928;
      6'd34: return 17'd1872;
      6'd35: return 17'd1820;
      6'd36: return 17'd1771;
      6'd37: return 17'd1725;
      6'd38: return 17'd1680;
      6'd39: return 17'd1638;
      6'd40: return 17'd1598;
      6'd41: return 17'd1560;
      6'd42: return 17'd1524;
      6'd43: return 17'd1489;
      6'd44: return 17'd1456;
      6'd45: return 17'd1425;
      6'd46: return 17'd1394;
      6'd47: return 17'd1365;
      6'd48: return 17'd1337;
      6'd49: return 17'd1311;
      6'd50: return 17'd1285;
      6'd51: return 17'd1260;
      6'd52: return 17'd1237;
      6'd53: return 17'd1214;
      6'd54: return 17'd1192;
      6'd55: return 17'd1170;
      6'd56: return 17'd1150;
      6'd57: return 17'd1130;
      6'd58: return 17'd1111;
      6'd59: return 17'd1092;
      6'd60: return 17'd1074;
      6'd61: return 17'd1057;
      6'd62: return 17'd1040;
      6'd63: return 17'd1024;
    endcase
  endfunction

endpackage
