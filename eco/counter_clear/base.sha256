# Written by sha256sum of release 1.1's final DEFs in run 020 (make eco-base-record)
21e13b7bc7f18a95b82ac714b93350e79a17ef9318c6ff976505ce56f73166b9  build/fec_slice/final.def
edbf2fdca4fa7759ceb80d7585d5c10fbe4152cfee8515d3f451fdb14de61ac9  build/fec_top/final.def
