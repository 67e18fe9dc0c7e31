--assert
-Itests/unit
-Wno-WIDTHEXPAND
-Wno-WIDTHTRUNC
rtl/svc_config.sv
tests/unit/test_aon_config_queue.sv
--top-module test_aon_config_queue
