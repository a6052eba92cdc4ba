# Written by make eco-start-digest from release 2.0's routed DEF of the 8k60 grade
16169fac4ce95f92c9bfb9e6980f9d087928bbff36b856c2d79c867e8c5917ae  breda_rfc/final.def
