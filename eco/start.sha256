b3d823b03633e514fff636fb5cf2314a745687b1904c4b0bfcfe18f2b89798a2  final.def
a553f8771c9e070a03270fccda727f1272445d5ca8ab63ebd8f34155ba20937a  final.v
567e2ee6b4b30b9109bac7ea916af1fb48a9cf7d32d37490e8feb8dca7bfe31f  final.odb
