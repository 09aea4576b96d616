# Final DEF of each layout of revision A on which revision B is made (sha256), and the run that signs it off
base	0bef5c39ce1159f7ad71ee1c34ac93c98fd3d797d6598698b367ab857c1ee57b	S30
1g2	6b18430068f97c4557941e71b50e9b01f228261b9c34b803617d414b87dcc6a1	S31
west	efe890652f7fa38b6c610b7f75a6dd66f62db709b0ab9ac4b55abaab328ac5cd	S32
