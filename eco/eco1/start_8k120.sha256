# Written by make eco-start-digest from release 2.0's routed DEF of the 8k120 grade
19ddb12c3a8f9d5ea4a7c21ecb5bdfc99a83d0bd65718baeb0a99fffaaf99435  breda_rfc/final.def
