a7d938f58cdf7ee25dd5f543183c1a0a60da7908f6d0d81197dbfe01e31b8059  final.odb
c4630721d0b7af804a66bed9854601a444b7b3b8487da9d8a29331e436abd2fb  final.def
46ddfd64b4bcf3d78b2309b4254289e2917fa66186b57d8cbaaef023237dbc1a  final.v
a4b87cd2ef9d6861a558bcc377556dc595267fb06d4a73c46c0a645d124f98a7  final_pg.v
32a9bc255073685a8ffda8c8c8fc46c402c241ca14e5c6aa58ee2d4dde0aaa9f  final.gds
