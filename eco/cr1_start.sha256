869c073c17cf7ca766a99968ba4f01d605745a19139c8984b31e020e910ab18e  final.odb
