# Used spares of ECO 2 on release 3.1, written by eco/eco2/derive.py (make eco2-change)
spare_20_3
spare_20_4
spare_20_7
spare_20_8
spare_20_11
spare_27_0
spare_27_3
spare_27_4
spare_27_5
spare_27_7
spare_27_8
spare_27_11
