# Pins of release 1.2 that the credit status patch connects to
# A patch input takes the net on its pin, and a patch output moves its pins
# onto a new net. A pin given as high moves to the nearest spare tie-high net.
# The weight is the pull of a port on its gates' places. The read data bits
# whose paths had least setup slack in release 1.2 weigh most: bit 4 (131.1 ps),
# bits 1, 0 and 5 (135.3 to 136.3 ps), bit 6 (140.7 ps), the rest (148.6 ps and more).
# port	pin of release 1.2	function in release 1.2	weight
load_n	rebuffer4989/Y	not (carry and not hold_write), the response register keeps its value
low_seven_n	_099931_/Y	not (hold_addr[4:3] == 0 and hold_addr[2:0] == 7)
upper_zero_a	_092775_/Y	hold_addr[7:4] == 0
upper_zero_b	_077330_/Y	hold_addr[9:8] == 0
read_old[0]	_120546_/B2	read data bit 0, the term of the response register's load	12
read_old[1]	_119290_/A1	read data bit 1, the term of the response register's load	12
read_old[2]	_119293_/A1	read data bit 2, the term of the response register's load	4
read_old[3]	_118230_/A2	read data bit 3, second factor of the term of the response register's load	4
read_old_factor	_118230_/A1	read data bit 3, first factor of the term of the response register's load
read_old[4]	_119296_/A1	read data bit 4, the term of the response register's load	16
read_old[5]	_119299_/A1	read data bit 5, the term of the response register's load	12
read_old[6]	_119302_/A1	read data bit 6, the term of the response register's load	8
read_old[7]	u_regs.response[7]$_DFFE_PP_/D	next value of response bit 7, after the load	4
read_old[8]	_119305_/A1	read data bit 8, the term of the response register's load	4
read_new[0]	_120546_/B2	read data bit 0 with CREDIT_STATUS	12
read_new[1]	_119290_/A1	read data bit 1 with CREDIT_STATUS	12
read_new[2]	_119293_/A1	read data bit 2 with CREDIT_STATUS	4
read_new[3]	_118230_/A2	read data bit 3 with CREDIT_STATUS	4
high	_118230_/A1	first factor of bit 3, now inside read_new[3]
read_new[4]	_119296_/A1	read data bit 4 with CREDIT_STATUS	16
read_new[5]	_119299_/A1	read data bit 5 with CREDIT_STATUS	12
read_new[6]	_119302_/A1	read data bit 6 with CREDIT_STATUS	8
read_new[7]	u_regs.response[7]$_DFFE_PP_/D	next value of response bit 7 with CREDIT_STATUS	4
read_new[8]	_119305_/A1	read data bit 8 (PRESENT) with CREDIT_STATUS	4
no_credit[0]	u_rob0.credit_ok$_SDFF_PP1_/QN	inverse of raster 0's credit check
no_credit[1]	u_rob1.credit_ok$_SDFF_PP1_/QN	inverse of raster 1's credit check
no_credit[2]	u_rob2.credit_ok$_SDFF_PP1_/QN	inverse of raster 2's credit check
no_credit[3]	u_rob3.credit_ok$_SDFF_PP1_/QN	inverse of raster 3's credit check
no_credit[4]	u_rob4.credit_ok$_SDFF_PP1_/QN	inverse of raster 4's credit check
no_credit[5]	u_rob5.credit_ok$_SDFF_PP1_/QN	inverse of raster 5's credit check
no_credit[6]	u_rob6.credit_ok$_SDFF_PP1_/QN	inverse of raster 6's credit check
no_credit[7]	u_rob7.credit_ok$_SDFF_PP1_/QN	inverse of raster 7's credit check
