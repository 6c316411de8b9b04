a7c4e46c8f07a3d52bdf8476cf7ce296c2891a37fc43d352f6db5923b1bb56cd  build/vfe_slice/6_final.gds
200842e80c4ff9c22e8f22d7422481fdd7475325e1733b3c1e8c7a9af13f9f0c  build/vfe_top/6_final.gds
