c59a00d74068c4776b35d02364162711f607053f90ceb9bc9e65cf594763117a  final.odb
4650ec6be8515a30f0993112c21ef237b2b77fc076da0f4e5e6ae4590e131fc2  final.def
cb45529f268c85bce00af8229808bed216e9438139cb078a4394e838c03c51d1  final.v
8cc851982ae42f98351093decca1c4c56be1864a76656d60cfe18df77e0bf6ec  final_pg.v
a6cb76a4a1c4780e4db82a91d87a7d0fde8975da482b880a43bda9fb3bda8787  final.gds
