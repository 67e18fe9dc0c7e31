--assert
rtl/svc_compositor.sv
tests/unit/test_aon_compositor.sv
--top-module test_aon_compositor
