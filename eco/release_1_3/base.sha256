be7819ebe33a71e183f1dd7ee22e3bd4659d7c013625830b9287ba409cc4a976  final.v
8b268772499f8c3aa4e9a58051cc1cb7012cbb440dd3da8f1468b15692b3c24d  final.def
