8a2729cbc184b7363e477cf21f28842897e941e9402cae31205c94fb69f631ae  build/jacinth_mls/final.def
0714eee1fca160de8274321e1329b95651132080b197ae355188637854adb28c  build/jacinth_mls/final.v
9133be295249684476002eb2d07a0b32c270f26785b86894c98a668d0d8f647f  build/mls_slice/final.def
5b26bb27b7b9a8a9b72282c62b9a9a81ff302e70ff88e6c11dc815232baee7ae  build/mls_slice/final.v
