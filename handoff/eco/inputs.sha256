d85f2766f2aed3f06e9255dc72a36d311f20bcc59069ad38567942dd227ea05b  final.odb
ae9ae949e2145c6cbf92bba274d9f4d711ad96572e13f1e7d74550861f7fa1c2  final.def
d041725e6b1446ac83f10c63f1ea8fb6069f25c19a47e07586b89c6cfa92b22b  final.v
a6fc1cd67a6cc86bf6a1dee562e37ffbf392a855be7038e87ba78ed1cff87f3e  final_pg.v
16317c11f8dd1709181c6488e91627b66e21786ad30f9c979374151e29f0c459  final.gds
