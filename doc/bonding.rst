..
   ===========================================================================
   bonding.rst
   Bonding list of the GFR chip
   ===========================================================================

=====================================
GFR chip: bonding list
=====================================

This file is generated from the placed pad ring by scripts/bonding_list.tcl
(make bonding-list). Change the generator, not this file.

1. Package
==========

The die is bonded in the predecessor's 80-lead ceramic flat pack, which has 20
leads on each side. The die is mounted in the centre of the cavity with its
north edge towards the north side of the package. Seen from the top, lead 1 is
the northmost lead of the west side, and the leads are numbered
counter-clockwise. Leads 1 to 20 run down the west side, 21 to 40 along the
south side from west to east, 41 to 60 up the east side and 61 to 80 along the
north side from east to west.

2. Lead assignment
==================

The pads are bonded to the leads in the same counter-clockwise order, so no
two bond wires cross. Of all such assignments, the one is used in which each
lead lies most nearly in the direction of its pad as seen from the die centre
(least sum of squared angle differences, with the leads evenly spaced on a
square). This keeps the wires as short and as near to radial as the order
allows. The two pads of a supply pair always take neighbouring leads, so that
the supply loop stays small.

The die edges are bonded to the leads given in the following table. Because
the die is long and the cavity square, the south pads need more leads than
one side of the package holds and continue onto the west and east sides.

=====  ====  ========
Edge   Pads  Leads
=====  ====  ========
South    48  5 to 52
East     12  53 to 64
North    11  65 to 78
West      6  79 to 4
=====  ====  ========

The 77 pads use 77 of the 80 leads. Leads 71 to 73 are unconnected, on the
north side between u_pad_vdd_north_1 (lead 70) and u_pad_vss_north_0 (lead
74). The unconnected leads fall where the pads are sparsest against the leads,
so they cost the least angle.

3. Bonding list
===============

The leads are listed in the following table. Pad positions are the centres
of the 70 x 70 um bond pads, measured from the south-west corner of the die.

=====  ====================  ====================  ============  =====  ========  ========
Lead   Pad                   Cell                  Net           Edge     x (um)    y (um)
=====  ====================  ====================  ============  =====  ========  ========
1      u_pad_vss_west_0      sg13g2_IOPadVss       VSS           West     105.00   1030.00
2      u_pad_vdd_west_0      sg13g2_IOPadVdd       VDD           West     105.00    828.00
3      u_pad_status_1        sg13g2_IOPadOut16mA   status[1]     West     105.00    624.00
4      u_pad_status_0        sg13g2_IOPadOut16mA   status[0]     West     105.00    422.00
5      u_pad_rx_clk          sg13g2_IOPadIn        rx_clk        South    360.00    105.00
6      u_pad_rx_data_0       sg13g2_IOPadIn        rx_data[0]    South    440.00    105.00
7      u_pad_rx_data_1       sg13g2_IOPadIn        rx_data[1]    South    520.00    105.00
8      u_pad_rx_data_2       sg13g2_IOPadIn        rx_data[2]    South    600.00    105.00
9      u_pad_rx_data_3       sg13g2_IOPadIn        rx_data[3]    South    680.00    105.00
10     u_pad_rx_data_4       sg13g2_IOPadIn        rx_data[4]    South    760.00    105.00
11     u_pad_rx_data_5       sg13g2_IOPadIn        rx_data[5]    South    840.00    105.00
12     u_pad_rx_data_6       sg13g2_IOPadIn        rx_data[6]    South    920.00    105.00
13     u_pad_rx_data_7       sg13g2_IOPadIn        rx_data[7]    South   1000.00    105.00
14     u_pad_rx_data_8       sg13g2_IOPadIn        rx_data[8]    South   1080.00    105.00
15     u_pad_iovdd_south_0   sg13g2_IOPadIOVdd     IOVDD         South   1162.00    105.00
16     u_pad_iovss_south_0   sg13g2_IOPadIOVss     IOVSS         South   1244.00    105.00
17     u_pad_rx_data_9       sg13g2_IOPadIn        rx_data[9]    South   1326.00    105.00
18     u_pad_rx_data_10      sg13g2_IOPadIn        rx_data[10]   South   1406.00    105.00
19     u_pad_rx_data_11      sg13g2_IOPadIn        rx_data[11]   South   1486.00    105.00
20     u_pad_rx_data_12      sg13g2_IOPadIn        rx_data[12]   South   1566.00    105.00
21     u_pad_rx_data_13      sg13g2_IOPadIn        rx_data[13]   South   1646.00    105.00
22     u_pad_rx_data_14      sg13g2_IOPadIn        rx_data[14]   South   1726.00    105.00
23     u_pad_rx_data_15      sg13g2_IOPadIn        rx_data[15]   South   1806.00    105.00
24     u_pad_rx_valid        sg13g2_IOPadIn        rx_valid      South   1886.00    105.00
25     u_pad_rx_sol          sg13g2_IOPadIn        rx_sol        South   1966.00    105.00
26     u_pad_rx_ready        sg13g2_IOPadOut30mA   rx_ready      South   2046.00    105.00
27     u_pad_iovdd_south_1   sg13g2_IOPadIOVdd     IOVDD         South   2128.00    105.00
28     u_pad_iovss_south_1   sg13g2_IOPadIOVss     IOVSS         South   2210.00    105.00
29     u_pad_tx_clk          sg13g2_IOPadOut30mA   tx_clk        South   2292.00    105.00
30     u_pad_tx_data_0       sg13g2_IOPadOut30mA   tx_data[0]    South   2372.00    105.00
31     u_pad_tx_data_1       sg13g2_IOPadOut30mA   tx_data[1]    South   2452.00    105.00
32     u_pad_tx_data_2       sg13g2_IOPadOut30mA   tx_data[2]    South   2532.00    105.00
33     u_pad_tx_data_3       sg13g2_IOPadOut30mA   tx_data[3]    South   2612.00    105.00
34     u_pad_tx_data_4       sg13g2_IOPadOut30mA   tx_data[4]    South   2692.00    105.00
35     u_pad_tx_data_5       sg13g2_IOPadOut30mA   tx_data[5]    South   2772.00    105.00
36     u_pad_tx_data_6       sg13g2_IOPadOut30mA   tx_data[6]    South   2852.00    105.00
37     u_pad_tx_data_7       sg13g2_IOPadOut30mA   tx_data[7]    South   2932.00    105.00
38     u_pad_tx_data_8       sg13g2_IOPadOut30mA   tx_data[8]    South   3012.00    105.00
39     u_pad_iovdd_south_2   sg13g2_IOPadIOVdd     IOVDD         South   3094.00    105.00
40     u_pad_iovss_south_2   sg13g2_IOPadIOVss     IOVSS         South   3176.00    105.00
41     u_pad_tx_data_9       sg13g2_IOPadOut30mA   tx_data[9]    South   3258.00    105.00
42     u_pad_tx_data_10      sg13g2_IOPadOut30mA   tx_data[10]   South   3338.00    105.00
43     u_pad_tx_data_11      sg13g2_IOPadOut30mA   tx_data[11]   South   3418.00    105.00
44     u_pad_tx_data_12      sg13g2_IOPadOut30mA   tx_data[12]   South   3498.00    105.00
45     u_pad_tx_data_13      sg13g2_IOPadOut30mA   tx_data[13]   South   3578.00    105.00
46     u_pad_tx_data_14      sg13g2_IOPadOut30mA   tx_data[14]   South   3658.00    105.00
47     u_pad_tx_data_15      sg13g2_IOPadOut30mA   tx_data[15]   South   3738.00    105.00
48     u_pad_tx_valid        sg13g2_IOPadOut30mA   tx_valid      South   3818.00    105.00
49     u_pad_tx_sol          sg13g2_IOPadOut30mA   tx_sol        South   3898.00    105.00
50     u_pad_tx_ready        sg13g2_IOPadIn        tx_ready      South   3978.00    105.00
51     u_pad_iovdd_south_3   sg13g2_IOPadIOVdd     IOVDD         South   4060.00    105.00
52     u_pad_iovss_south_3   sg13g2_IOPadIOVss     IOVSS         South   4142.00    105.00
53     u_pad_test_mode       sg13g2_IOPadIn        test_mode     East    4399.00    370.00
54     u_pad_scan_en         sg13g2_IOPadIn        scan_en       East    4399.00    472.00
55     u_pad_scan_in_0       sg13g2_IOPadIn        scan_in[0]    East    4399.00    574.00
56     u_pad_scan_in_1       sg13g2_IOPadIn        scan_in[1]    East    4399.00    676.00
57     u_pad_scan_in_2       sg13g2_IOPadIn        scan_in[2]    East    4399.00    776.00
58     u_pad_scan_in_3       sg13g2_IOPadIn        scan_in[3]    East    4399.00    878.00
59     u_pad_scan_out_0      sg13g2_IOPadOut16mA   scan_out[0]   East    4399.00    980.00
60     u_pad_scan_out_1      sg13g2_IOPadOut16mA   scan_out[1]   East    4399.00   1082.00
61     u_pad_scan_out_2      sg13g2_IOPadOut16mA   scan_out[2]   East    4399.00   1182.00
62     u_pad_scan_out_3      sg13g2_IOPadOut16mA   scan_out[3]   East    4399.00   1284.00
63     u_pad_vdd_east_0      sg13g2_IOPadVdd       VDD           East    4399.00   1386.00
64     u_pad_vss_east_0      sg13g2_IOPadVss       VSS           East    4399.00   1488.00
65     u_pad_avss            sg13g2_IOPadAnalog    AVSS          North   4000.00   1753.00
66     u_pad_avdd            sg13g2_IOPadAnalog    AVDD          North   3900.00   1753.00
67     u_pad_iovss_north_0   sg13g2_IOPadIOVss     IOVSS         North   3662.00   1753.00
68     u_pad_iovdd_north_0   sg13g2_IOPadIOVdd     IOVDD         North   3268.00   1753.00
69     u_pad_vss_north_1     sg13g2_IOPadVss       VSS           North   2876.00   1753.00
70     u_pad_vdd_north_1     sg13g2_IOPadVdd       VDD           North   2482.00   1753.00
71                                                 NC
72                                                 NC
73                                                 NC
74     u_pad_vss_north_0     sg13g2_IOPadVss       VSS           North   2090.00   1753.00
75     u_pad_vdd_north_0     sg13g2_IOPadVdd       VDD           North   1696.00   1753.00
76     u_pad_rst_n           sg13g2_IOPadIn        rst_n         North   1302.00   1753.00
77     u_pad_tx_ref_clk      sg13g2_IOPadIn        tx_ref_clk    North    910.00   1753.00
78     u_pad_core_clk        sg13g2_IOPadIn        core_clk      North    516.00   1753.00
79     u_pad_iovss_west_0    sg13g2_IOPadIOVss     IOVSS         West     105.00   1436.00
80     u_pad_iovdd_west_0    sg13g2_IOPadIOVdd     IOVDD         West     105.00   1234.00
=====  ====================  ====================  ============  =====  ========  ========
