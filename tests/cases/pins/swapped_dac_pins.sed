# expect: dac_a_data[0]: E11 1 LVCMOS18, release 1.0 has D11 1 LVCMOS18
s/^LOCATE COMP "dac_a_data\[0\]" SITE "D11";/LOCATE COMP "dac_a_data[0]" SITE "E11";/
s/^LOCATE COMP "dac_a_data\[1\]" SITE "E11";/LOCATE COMP "dac_a_data[1]" SITE "D11";/
